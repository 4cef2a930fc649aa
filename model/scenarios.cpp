#include "scenario.h"

#include <stdexcept>

namespace downpour {
namespace {

// Every profile has its own modem latency, with the full 1 ms between 0 and 1.
constexpr double kLatency[8] = {0, 1000e-6, 400e-6, 700e-6, 150e-6, 900e-6, 300e-6, 600e-6};

struct Line { bool ds1; double ppm, drift, low, high; };

// Offsets at the specification's extremes, a few in between, and drifting sources.
constexpr Line kLines[16] = {
    {false, +50, 0, 0, 0},        {false, -50, 0, 0, 0},        {true, +32, 0, 0, 0},
    {true, -32, 0, 0, 0},         {false, +50, -0.1, 40, 50},   {false, -50, +0.1, -50, -40},
    {true, +32, -0.05, 25, 32},   {true, -32, +0.05, -32, -25}, {false, 0, 0, 0, 0},
    {true, 0, 0, 0, 0},           {false, +17.3, 0, 0, 0},      {true, -11.1, 0, 0, 0},
    {false, -20, +0.08, -20, 50}, {true, +10, -0.08, -32, 10},  {false, +50, 0, 0, 0},
    {true, -32, 0, 0, 0},
};

ScenarioConfig base(const std::string& name) {
  ScenarioConfig config;
  config.name = name;
  for (unsigned p = 0; p < 8; ++p) config.latency[p] = kLatency[p];
  for (unsigned c = 0; c < 16; ++c) {
    SourceConfig& source = config.sources[c];
    source.ds1 = kLines[c].ds1;
    source.ppm = kLines[c].ppm;
    source.drift = kLines[c].drift;
    source.drift_low = kLines[c].low;
    source.drift_high = kLines[c].high;
    source.seed = 0x1234 + 0x9E37 * c;
  }
  return config;
}

// All eight profiles down and back up from profile 0, one step every `spacing`.
void ladder(ScenarioConfig& config, double start, double spacing) {
  double time = start;
  for (uint8_t p = 1; p < 8; ++p, time += spacing) config.steps.push_back({time, p});
  for (int p = 6; p >= 0; --p, time += spacing) config.steps.push_back({time, uint8_t(p)});
}

double far_period(const ScenarioConfig& config) { return 125e-6 / (1 + config.far_ppm * 1e-6); }

// A step at this time switches at far frame j.
double switch_time(const ScenarioConfig& config, int64_t j) {
  return config.far_phase + (double(j) - 0.5) * far_period(config);
}

// Frame j leaves the modem one frame after its window closes plus the profile's latency.
double ready_time(const ScenarioConfig& config, int64_t j, uint8_t profile) {
  return config.far_phase + double(j + 1) * far_period(config) + 125e-6 + config.latency[profile];
}

// Steps from profile 1 - to into `to` at frames 8001 and 16001, with a step back
// between them. Each follows a 50 ms link loss whose first frame after the return
// is `first_lead` and then `second_lead` frames before the switch.
void steps_after_returns(ScenarioConfig& config, uint8_t to, int64_t first_lead, int64_t second_lead) {
  const uint8_t from = uint8_t(1 - to);
  config.duration = 2.5;
  config.initial_profile = from;
  config.service_limit = 0.04;
  config.steps = {{switch_time(config, 8001), to}, {switch_time(config, 12001), from}, {switch_time(config, 16001), to}};
  const double period = far_period(config);
  for (int64_t frame : {8001 - first_lead, 16001 - second_lead}) {
    const double back = ready_time(config, frame, from) - 0.5 * period;
    config.outages.push_back({back - 0.05, back});
  }
}

}  // namespace

std::vector<std::string> Scenario::names() {
  return {"fade",           "fade-short",          "lost-frame",
          "latency-fall",   "link-loss",           "step-pair",
          "fall-at-return", "return-after-announce", "return-before-announce",
          "rise-at-return", "ds1-after-reset", "mode-while-locked", "mode-hold", "far-restart",
          "far-reset"};
}

ScenarioConfig Scenario::named(const std::string& name) {
  ScenarioConfig config = base(name);
  if (name == "fade") {
    config.duration = 15.0;
    config.first_frame = 0xFFFFF000u;
    ladder(config, 6.0, 0.3);
    config.outages.push_back({11.5, 12.0});
    config.settle_windows = {{5.0, 6.0}, {10.5, 11.5}, {14.0, 15.0}};
    config.check_phase = true;
  } else if (name == "fade-short") {
    // Exactness and slips only: the loops have not settled in 0.3 s.
    config.duration = 0.3;
    config.first_frame = 0xFFFFF800u;
    ladder(config, 0.1, 0.01);
    config.losses = {{0.235, 1}, {0.241, 2}};
    config.check_pull = true;
    config.outages.push_back({0.25, 0.26});
    config.service_limit = 0.04;
  } else if (name == "lost-frame") {
    config.duration = 4.0;
    config.losses = {{2.5, 1}, {3.2, 3}};
    config.check_pull = true;
  } else if (name == "latency-fall") {
    config.duration = 3.5;
    config.initial_profile = 1;
    config.steps.push_back({2.5, 0});
    config.check_phase = true;
  } else if (name == "link-loss") {
    config.duration = 4.5;
    config.outages.push_back({2.0, 2.3});
    config.steps.push_back({2.1, 3});
  } else if (name == "step-pair") {
    // The second switch is 33 frames after the first, when the request waits one frame past the switch.
    config.duration = 3.5;
    config.steps.push_back({switch_time(config, 20001), 1});
    config.steps.push_back({switch_time(config, 20034), 2});
    config.check_phase = true;
  } else if (name == "fall-at-return") {
    // The link returns 0.6 ms and then 0.9 ms after the switch frame of a 1 ms latency
    // fall is ready, while the modem still sends the old profile's frames.
    config.duration = 2.5;
    config.initial_profile = 1;
    config.service_limit = 0.04;
    const double period = far_period(config);
    const double first = switch_time(config, 8001);
    const double second = switch_time(config, 16001);
    config.steps = {{first, 0}, {first + 0.5, 1}, {second, 0}};
    config.outages.push_back({first - 0.05, first + 2 * period + 0.6e-3});
    config.outages.push_back({second - 0.05, second + 2 * period + 0.9e-3});
  } else if (name == "return-after-announce") {
    // The link is lost after the first eight announcing headers and returns after the
    // last one, so only the headers before the loss name the switch. The first switch
    // raises the latency by 1 ms and the link returns 0.5 ms before its frame. The
    // second lowers it by 1 ms, and the modem drops the catch-up during the loss.
    config.duration = 2.5;
    config.service_limit = 0.04;
    const double period = far_period(config);
    config.steps = {{switch_time(config, 8001), 1}, {switch_time(config, 16001), 0}};
    const double rise = ready_time(config, 8000, 0), fall = ready_time(config, 16000, 1);
    config.outages.push_back({rise - 7.5 * period, rise + 0.5e-3});
    config.outages.push_back({fall - 7.5 * period, fall + 30e-6});
  } else if (name == "return-before-announce") {
    // The first frame after the return is S - 17, the last one before the
    // announcements, and then S - 20, which puts the anchor on the first announcing header.
    steps_after_returns(config, 0, 17, 20);
  } else if (name == "rise-at-return") {
    // The first return leaves five frames before the switch, so the anchor falls on the
    // last announcing header. The second leaves two, so the anchor waits for the frames
    // after the rise.
    steps_after_returns(config, 1, 5, 2);
  } else if (name == "ds1-after-reset") {
    // The host finds every circuit E1 after reset and sets the DS1 ones before the anchor.
    config.duration = 3.0;
    config.host_reset = true;
    double time = 0.2e-3;
    for (uint8_t c = 0; c < 16; ++c)
      if (config.sources[c].ds1) {
        config.mode_changes.push_back({time, c, true});
        time += 40e-6;
      }
    config.settle_windows = {{2.0, 3.0}};
  } else if (name == "mode-while-locked") {
    // Circuit 10 and its far line go from E1 to DS1 in service, inside the first window.
    config.duration = 4.0;
    config.mode_changes.push_back({2.5, 10, true});
    config.judged = uint16_t(~(1u << 10));
    config.settle_windows = {{2.0, 3.0}, {3.0, 4.0}};
  } else if (name == "mode-hold") {
    // Circuit 10 and its far line go from E1 to DS1 in service, written while enabled.
    config.duration = 5.0;
    config.mode_changes.push_back({2.5, 10, true, true});
    config.settle_windows = {{2.0, 2.5}, {4.0, 5.0}};
    config.integral_limit = 100;
  } else if (name == "far-restart") {
    // A step is announced when the far end restarts and counts from 100. Two later
    // steps change the latency by 225 ticks, which the tracker would otherwise follow
    // as a reference change.
    config.duration = 4.0;
    config.first_frame = 0x10000000u;
    config.latency[1] = 3e-6;
    config.steps = {{switch_time(config, 16001), 1}, {3.0, 1}, {3.5, 0}};
    config.restarts.push_back({switch_time(config, 15992), 100});
    config.check_phase = true;
    config.service_limit = 0.04;
  } else if (name == "far-reset") {
    // The far end restarts twice, 12 ms apart, while the fast gear is still pulling
    // the period in, so each anchor after a restart keeps a period that is well off.
    config.duration = 0.25;
    config.restarts = {{12e-3, 0}, {24e-3, 0}};
    config.service_limit = 0.04;
  } else {
    throw std::invalid_argument("unknown scenario " + name);
  }
  return config;
}

}  // namespace downpour
