#include <array>
#include <cctype>
#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <future>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vrecovery_channel.h"
#include "harness.h"
#include "verilated.h"
#include "verilated_cov.h"

using downpour::RecoveryInputs;
using downpour::RecoveryModel;
using downpour::RecoveryOutputs;
using namespace recovery_tests;

namespace {

struct Flip {
  uint64_t from, to;
  const Field* field;
  int bit;
};

struct Options {
  std::vector<std::pair<bool, std::string>> runs;  // true for a case file
  std::vector<Flip> flips;
  bool model_only = false, compare = true, events = false;
  std::string coverage_dir;
  uint64_t progress = 0;
  size_t history = 8;
};

[[noreturn]] void usage(const std::string& problem) {
  std::fprintf(stderr,
               "cosim: %s\n"
               "usage: cosim [--scenario NAME | --case FILE]... [--flip CYCLE[-LAST]:FIELD:BIT]... [--no-compare]\n"
               "             [--model-only] [--events] [--define NAME=VALUE] [--coverage DIR] [--progress CYCLES]\n"
               "             [--history LINES]\n",
               problem.c_str());
  std::exit(2);
}

Options parse_options(int argc, char** argv) {
  Options options;
  for (int index = 1; index < argc; ++index) {
    std::string option = argv[index];
    auto value = [&]() -> std::string {
      if (index + 1 >= argc) usage(option + " needs a value");
      return argv[++index];
    };
    if (option == "--scenario") {
      options.runs.emplace_back(false, value());
    } else if (option == "--case") {
      options.runs.emplace_back(true, value());
    } else if (option == "--flip") {
      std::string text = value();
      size_t first_colon = text.find(':'), second_colon = text.rfind(':');
      if (first_colon == std::string::npos || first_colon == second_colon) usage("bad --flip " + text);
      std::string range = text.substr(0, first_colon);
      Flip flip;
      size_t dash = range.find('-');
      flip.from = std::stoull(range.substr(0, dash));
      flip.to = dash == std::string::npos ? flip.from : std::stoull(range.substr(dash + 1));
      flip.field = find_field(text.substr(first_colon + 1, second_colon - first_colon - 1));
      flip.bit = std::stoi(text.substr(second_colon + 1));
      if (!flip.field || flip.bit < 0 || flip.bit >= flip.field->width) usage("bad --flip " + text);
      options.flips.push_back(flip);
    } else if (option == "--define") {
      std::string text = value();
      size_t equals = text.find('=');
      if (equals == std::string::npos || !redefine(text.substr(0, equals), std::stoll(text.substr(equals + 1))))
        usage("bad --define " + text);
    } else if (option == "--no-compare") {
      options.compare = false;
    } else if (option == "--events") {
      options.events = true;
    } else if (option == "--model-only") {
      options.model_only = true;
    } else if (option == "--coverage") {
      options.coverage_dir = value();
    } else if (option == "--progress") {
      options.progress = std::stoull(value());
    } else if (option == "--history") {
      options.history = std::stoul(value());
    } else {
      usage("unknown option " + option);
    }
  }
  if (options.runs.empty()) usage("nothing to run");
#if !VM_COVERAGE
  if (!options.coverage_dir.empty()) usage("--coverage needs the coverage build");
#endif
  return options;
}

// RTL PORTS

void drive(Vrecovery_channel& rtl, const RecoveryInputs& in, bool reset) {
  rtl.rst = reset;
  rtl.frame_valid = in.frame_valid;
  rtl.frame_number = in.frame_number;
  rtl.frame_stamp = in.frame_stamp;
  rtl.switch_valid = in.switch_valid;
  rtl.switch_frame = in.switch_frame;
  rtl.link_down = in.link_down;
  rtl.wr_valid = in.wr_valid;
  rtl.wr_circuit = in.wr_circuit;
  rtl.wr_data = in.wr_data;
  rtl.wr_count = in.wr_count;
  rtl.land_valid = in.land_valid;
  rtl.land_frame = in.land_frame;
  rtl.mode = in.mode;
  rtl.enable = in.enable;
}

RecoveryOutputs sample(const Vrecovery_channel& rtl) {
  RecoveryOutputs out;
  out.tick = rtl.tick;
  out.tclk = rtl.tclk;
  out.tdata = rtl.tdata;
  out.upd_valid = rtl.upd_valid;
  out.upd_circuit = rtl.upd_circuit;
  out.upd_frame = rtl.upd_frame;
  out.upd_kind = rtl.upd_kind;
  out.upd_error = static_cast<int32_t>(rtl.upd_error);
  out.upd_integral = static_cast<int32_t>(rtl.upd_integral);
  out.upd_freq = rtl.upd_freq;
  out.upd_base = rtl.upd_base;
  out.upd_gear = rtl.upd_gear;
  out.upd_ais = rtl.upd_ais;
  out.upd_slip = rtl.upd_slip;
  out.trk_valid = rtl.trk_valid;
  out.trk_frame = rtl.trk_frame;
  out.trk_code = rtl.trk_code;
  out.trk_residual = static_cast<int32_t>(rtl.trk_residual);
  out.trk_instant = rtl.trk_instant;
  out.trk_period = rtl.trk_period;
  out.trk_offset = static_cast<int32_t>(rtl.trk_offset);
  out.lof = rtl.lof;
  out.locked = rtl.locked;
  return out;
}

void clock(Vrecovery_channel& rtl, VerilatedContext& context) {
  rtl.clk = 1;
  rtl.eval();
  context.timeInc(1);
  rtl.clk = 0;
  rtl.eval();
  context.timeInc(1);
}

// COUNTERS

constexpr int event_counters = 7;
using Counters = std::array<uint16_t, event_counters + 16>;

std::string counter_name(int index) {
  static const char* const names[event_counters] = {"early_count",        "stale_count",        "outlier_count",
                                                    "lof_count",          "land_ignored_count", "land_dropped_count",
                                                    "bad_write_count"};
  return index < event_counters ? names[index] : "slips[" + std::to_string(index - event_counters) + "]";
}

Counters sample_counters(const Vrecovery_channel& rtl) {
  Counters counters = {rtl.early_count,        rtl.stale_count,        rtl.outlier_count,  rtl.lof_count,
                       rtl.land_ignored_count, rtl.land_dropped_count, rtl.bad_write_count};
  for (int circuit = 0; circuit < 16; ++circuit)
    counters[event_counters + circuit] = rtl.slips[circuit / 2] >> (16 * (circuit % 2));
  return counters;
}

// The counters of a cycle are the model's state before it steps that cycle.
Counters model_counters(const RecoveryModel& model) {
  downpour::RecoveryCounters events = model.counters();
  Counters counters = {static_cast<uint16_t>(events.early),
                       static_cast<uint16_t>(events.stale),
                       static_cast<uint16_t>(events.outliers),
                       static_cast<uint16_t>(events.lof),
                       static_cast<uint16_t>(events.landings_ignored),
                       static_cast<uint16_t>(events.landings_dropped),
                       static_cast<uint16_t>(events.bad_writes)};
  for (unsigned circuit = 0; circuit < 16; ++circuit) counters[event_counters + circuit] = model.channel(circuit).slips;
  return counters;
}

// COMPARISON

struct Mismatch {
  std::string field, rtl, model;
};

bool compare(const RecoveryOutputs& rtl, const RecoveryOutputs& model, Mismatch& mismatch) {
  for (const Field& field : output_fields()) {
    if (!compared(field, model)) continue;
    uint64_t rtl_value = field.get(rtl), model_value = field.get(model);
    if (rtl_value != model_value) {
      mismatch = {field.name, format_value(field, rtl_value), format_value(field, model_value)};
      return false;
    }
  }
  return true;
}

bool compare(const Counters& rtl, const Counters& model, Mismatch& mismatch) {
  for (size_t index = 0; index < rtl.size(); ++index) {
    if (rtl[index] != model[index]) {
      mismatch = {counter_name(index), std::to_string(rtl[index]), std::to_string(model[index])};
      return false;
    }
  }
  return true;
}

void apply_flips(const Options& options, uint64_t cycle, RecoveryOutputs& outputs) {
  for (const Flip& flip : options.flips)
    if (cycle >= flip.from && cycle <= flip.to)
      flip.field->set(outputs, flip.field->get(outputs) ^ (uint64_t{1} << flip.bit));
}

std::string file_name(const std::string& name) {
  std::string safe;
  for (char letter : name) safe += std::isalnum(static_cast<unsigned char>(letter)) || letter == '-' ? letter : '_';
  return safe;
}

// ONE SCENARIO

struct Outcome {
  bool in_step = true;
  uint64_t cycles = 0;
  double seconds = 0;
};

Outcome simulate(Source& source, const Options& options) {
  auto context = std::make_unique<VerilatedContext>();
  std::unique_ptr<Vrecovery_channel> rtl;
  if (!options.model_only) {
    rtl = std::make_unique<Vrecovery_channel>(context.get());
    drive(*rtl, RecoveryInputs{}, true);
    for (int cycle = 0; cycle < 4; ++cycle) clock(*rtl, *context);
  }

  auto model = std::make_unique<RecoveryModel>();
  const RecoveryOutputs reset_outputs = RecoveryModel().step(RecoveryInputs{});
  std::deque<std::pair<uint64_t, RecoveryOutputs>> events;
  uint64_t reset_cycles = 0;
  Outcome outcome;
  auto start = std::chrono::steady_clock::now();

  for (uint64_t& cycle = outcome.cycles; !source.done(); ++cycle) {
    Stimulus stimulus = source.next();
    RecoveryOutputs expected;

    // Reset ends: the model restarts, and its cycle 0 is this cycle.
    if (stimulus.reset) {
      ++reset_cycles;
    } else if (reset_cycles) {
      model = std::make_unique<RecoveryModel>();
      reset_cycles = 0;
    }

    // Outputs are registers, so they already hold this cycle's values and the inputs need no evaluation before the edge.
    if (rtl) drive(*rtl, stimulus.inputs, stimulus.reset);

    // The first cycle of a reset still shows the registers before it, and every later one the reset values.
    Counters expected_counters = {};
    if (reset_cycles > 1) {
      expected = reset_outputs;
    } else {
      if (rtl) expected_counters = model_counters(*model);
      expected = model->step(stimulus.inputs);
    }

    RecoveryOutputs observed = rtl ? sample(*rtl) : expected;
    apply_flips(options, cycle, observed);

    Mismatch mismatch;
    if (options.compare && rtl &&
        !(compare(observed, expected, mismatch) && compare(sample_counters(*rtl), expected_counters, mismatch))) {
      std::string text = "MISMATCH " + source.name() + " cycle " + std::to_string(cycle) + " field " +
                         mismatch.field + ": rtl " + mismatch.rtl + ", model " + mismatch.model +
                         (stimulus.reset ? " (in reset)" : "") + "\nlast events seen on the rtl outputs:\n";
      for (const auto& [when, outputs] : events) text += "  " + describe_event(when, outputs) + "\n";
      text += "  " + describe_event(cycle, observed) + "  <- rtl\n";
      text += "  " + describe_event(cycle, expected) + "  <- model\n";
      std::fputs(text.c_str(), stdout);
      outcome.in_step = false;
      break;
    }

    source.observe(observed);
    if (observed.upd_valid || observed.trk_valid || observed.lof) {
      if (options.events) std::printf("%s\n", describe_event(cycle, observed).c_str());
      events.emplace_back(cycle, observed);
      if (events.size() > options.history) events.pop_front();
    }
    if (rtl) clock(*rtl, *context);
    if (options.progress && cycle % options.progress == options.progress - 1)
      std::fprintf(stderr, "%s: %" PRIu64 " cycles\n", source.name().c_str(), cycle + 1);
  }
  outcome.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

#if VM_COVERAGE
  if (rtl && !options.coverage_dir.empty()) {
    rtl->final();
    context->coveragep()->write(options.coverage_dir + "/" + file_name(source.name()) + ".dat");
  }
#endif
  return outcome;
}

bool finish(const Source& source, const Outcome& outcome) {
  std::string text;
  bool pass = outcome.in_step && source.report(text);
  if (outcome.in_step) std::fputs(text.c_str(), stdout);
  if (!text.empty() && text.back() != '\n') std::putchar('\n');
  std::printf("%s %s: %" PRIu64 " cycles in %.1f s (%.2f Mcycle/s)%s\n", pass ? "PASS" : "FAIL", source.name().c_str(),
              outcome.cycles, outcome.seconds, outcome.cycles / outcome.seconds / 1e6,
              !outcome.in_step ? ", stopped at the first mismatch" : !pass ? ", the scenario's bars were missed" : "");
  return pass;
}

// A reference run is simulated in a second thread alongside its scenario, which needs it only for the report.
bool run(Source& source, const Options& options) {
  Source* reference = source.prerequisite();
  std::future<Outcome> reference_outcome;
  if (reference) reference_outcome = std::async(std::launch::async, simulate, std::ref(*reference), std::cref(options));
  Outcome outcome = simulate(source, options);
  bool reference_pass = !reference || finish(*reference, reference_outcome.get());
  return finish(source, outcome) && reference_pass;
}

}  // namespace

int main(int argc, char** argv) {
  Options options = parse_options(argc, argv);
  int passed = 0, failed = 0;
  for (const auto& [is_case, name] : options.runs) {
    bool pass = false;
    try {
      std::unique_ptr<Source> source = is_case ? case_source(name) : named_source(name);
      pass = run(*source, options);
    } catch (const std::exception& error) {
      std::printf("FAIL %s: %s\n", name.c_str(), error.what());
    }
    ++(pass ? passed : failed);
    std::fflush(stdout);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
