#include "scenario.h"

#include <chrono>
#include <cstdio>
#include <cstring>
#include <exception>
#include <string>

using namespace downpour;

namespace {

int usage() {
  std::fprintf(stderr, "usage: fade [--old-window] [--old-anchor] [--old-opening] [--old-hold] [--old-keep] [--old-residual] [--no-fill] [--no-mode-hold] SCENARIO\nscenarios:");
  for (const std::string& name : Scenario::names()) std::fprintf(stderr, " %s", name.c_str());
  std::fprintf(stderr, "\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  ScenarioConfig config;
  bool old_window = false, old_anchor = false, old_opening = false, old_hold = false, old_keep = false;
  bool old_residual = false;
  bool no_fill = false, no_mode_hold = false;
  std::string name;
  for (int k = 1; k < argc; ++k) {
    if (!std::strcmp(argv[k], "--old-window")) old_window = true;
    else if (!std::strcmp(argv[k], "--old-anchor")) old_anchor = true;
    else if (!std::strcmp(argv[k], "--old-opening")) old_opening = true;
    else if (!std::strcmp(argv[k], "--old-hold")) old_hold = true;
    else if (!std::strcmp(argv[k], "--old-keep")) old_keep = true;
    else if (!std::strcmp(argv[k], "--old-residual")) old_residual = true;
    else if (!std::strcmp(argv[k], "--no-fill")) no_fill = true;
    else if (!std::strcmp(argv[k], "--no-mode-hold")) no_mode_hold = true;
    else if (argv[k][0] == '-' || !name.empty()) return usage();
    else name = argv[k];
  }
  if (name.empty()) return usage();

  try {
    config = Scenario::named(name);
    config.model.old_window = old_window;
    config.model.old_anchor = old_anchor;
    config.model.old_opening = old_opening;
    config.model.old_hold = old_hold;
    config.model.old_keep = old_keep;
    config.model.old_residual = old_residual;
    config.fill_rule = !no_fill;
    if (no_mode_hold) config.mode_hold = 0;
    const auto begin = std::chrono::steady_clock::now();
    const ScenarioReport report = run_model(config);
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::fputs(report.text.c_str(), stdout);
    std::printf("runtime %.1f s\n", seconds);
    return report.pass ? 0 : 1;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "fade: %s\n", error.what());
    return 1;
  }
}
