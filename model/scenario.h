#pragma once
#include "recovery_model.h"
#include <memory>
#include <string>
#include <vector>

namespace downpour {

// All times are seconds of the local reference, which is taken as exact.
struct SourceConfig {
  bool ds1 = false;
  double ppm = 0;                  // offset from the nominal line rate at time 0
  double drift = 0;                // ppm per second, reversed at either bound
  double drift_low = 0, drift_high = 0;
  uint32_t seed = 1;               // PRBS-23 start state, never 0
};

struct ProfileStep { double time = 0; uint8_t profile = 0; };   // switch at the far frame due at `time`
struct FrameLoss { double time = 0; uint32_t count = 1; };      // radio frames destroyed from the one due at `time`
struct Interval { double start = 0, end = 0; };

// The host disables the circuit at `time`, writes its mode and enables it again,
// `host_spacing` apart. A mode written to an enabled circuit (`enabled`) takes
// effect at `time`, and the device then holds enable low for `mode_hold`. A far
// line in the other mode follows from the far frame that starts next.
struct ModeChange { double time = 0; uint8_t circuit = 0; bool ds1 = false; bool enabled = false; };

// The far end's core restarts at `time`: the frame due then is not sent, and the
// frames after it count from `first_frame`. A step announced before the restart
// and due after it is abandoned.
struct FarRestart { double time = 0; uint32_t first_frame = 0; };

struct ScenarioConfig {
  std::string name;
  double duration = 1.0;
  double far_ppm = 100.0;          // far reference against ours
  double far_phase = 37.5e-6;      // first far frame tick
  uint32_t first_frame = 0;        // far frame counter of that tick
  uint8_t initial_profile = 0;
  double latency[8] = {};          // modem latency per profile
  unsigned stamp_jitter = 2;       // cycles added to a start stamp, 0 to this, from a fixed hash
  SourceConfig sources[16];
  uint16_t enable = 0xFFFF;
  std::vector<ProfileStep> steps;
  std::vector<FrameLoss> losses;
  std::vector<Interval> outages;   // link down, no frames delivered
  bool fill_rule = true;
  bool host_reset = false;         // the host's mode starts at E1 on every circuit, whatever the sources
  std::vector<ModeChange> mode_changes;
  double host_spacing = 5e-6;      // between the disable, mode and enable writes
  double mode_hold = 3e-3;         // enable low after a mode written while enabled, 0 for none
  std::vector<FarRestart> restarts;
  uint16_t judged = 0xFFFF;        // circuits held to every bar, the others to exactness and ingress only

  // bars
  std::vector<Interval> settle_windows;   // output against source frequency, each within settle_limit
  double settle_limit = 1.0;              // ppm
  bool check_phase = false;               // needs the reference run
  double phase_limit = 1.0;               // UI per step
  bool check_pull = false;                // loop error across lost frames
  double integral_limit = 0;              // ppm of |I| >>> 16 after a mode change, 0 for no bar
  double pull_limit = 512;                // units of 1/256 bit, twice the count quantization
  double service_limit = 2.0;             // link return to slip-free service

  ModelOptions model;              // used by the model-only runner
};

struct ScenarioReport {            // per-circuit figures and the verdict against the bars
  bool pass = false;
  std::string text;                // the printable report, one line per circuit plus summary lines
};

class Scenario {
 public:
  explicit Scenario(const ScenarioConfig& config);
  ~Scenario();
  Scenario(const Scenario&) = delete;
  Scenario& operator=(const Scenario&) = delete;

  static ScenarioConfig named(const std::string& name);   // see names()
  static std::vector<std::string> names();
  static ScenarioConfig reference(const ScenarioConfig& config);   // same sources and far end, no steps, one latency

  bool done() const;
  RecoveryInputs next();                        // inputs for the next cycle
  void observe(const RecoveryOutputs& outputs); // sinks see the outputs of the cycle just given by next()
  ScenarioReport report() const;
  ScenarioReport report(const Scenario* reference) const;   // phase moves against a reference run

  const ScenarioConfig& config() const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

// Runs the scenario with the model alone, and its reference run when the phase bar asks for one.
ScenarioReport run_model(const ScenarioConfig& config);

}  // namespace downpour
