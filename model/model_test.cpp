#include "recovery_model.h"
#include "scenario.h"

#include <cmath>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

using namespace downpour;

namespace {

int failures = 0;

void check(bool ok, const std::string& what) {
  std::printf("%s  %s\n", ok ? "pass" : "FAIL", what.c_str());
  if (!ok) ++failures;
}

// Steps the model, letting `drive` set the inputs of each cycle and `watch` see its outputs.
struct Bench {
  RecoveryModel model;
  uint64_t cycle = 0;
  RecoveryInputs idle;
  std::vector<RecoveryOutputs> trace;

  explicit Bench(uint16_t mode = 0, uint16_t enable = 0xFFFF) {
    idle.mode = mode;
    idle.enable = enable;
  }

  void run(uint64_t until, const std::function<void(uint64_t, RecoveryInputs&)>& drive = nullptr) {
    while (cycle < until) {
      RecoveryInputs in = idle;
      if (drive) drive(cycle, in);
      trace.push_back(model.step(in));
      ++cycle;
    }
  }
};

// Anchor on frame 1000 stamped at cycle 90 and deliver frames on the nominal timeline.
constexpr uint32_t kFirst = 1000;
constexpr uint64_t kStamp = 90;
uint64_t stamp_of(uint32_t frame) { return kStamp + 9375ull * (frame - kFirst); }

void nominal_frames(uint64_t cycle, RecoveryInputs& in, uint32_t last_frame) {
  if (cycle < kStamp + 8) return;
  const uint64_t since = cycle - kStamp - 8;
  if (since % 9375 == 0 && kFirst + since / 9375 <= last_frame) {
    in.frame_valid = true;
    in.frame_number = kFirst + uint32_t(since / 9375);
    in.frame_stamp = uint32_t(since + kStamp);
  }
}

void test_reset_and_hold() {
  const uint16_t mode = 0x00F0, enable = 0xFFFE;
  Bench bench(mode, enable);
  bench.run(40);
  const RecoveryOutputs& first = bench.trace[0];
  check(first.tick == 0 && first.tdata == 0xFFFF && first.tclk == 0 && !first.locked && !first.upd_valid,
        "cycle 0 outputs are the reset values");
  bool timing = true, values = true;
  for (uint64_t t = 0; t < 40; ++t) {
    const RecoveryOutputs& out = bench.trace[t];
    const bool expected = t >= 12 && t < 28;
    if (out.upd_valid != expected || (expected && out.upd_circuit != t - 12)) timing = false;
    if (!expected) continue;
    const unsigned c = out.upd_circuit;
    const uint32_t nominal = (mode >> c) & 1 ? 88419060u : 117281240u;
    const uint8_t kind = (enable >> c) & 1 ? 2 : 3;
    if (out.upd_kind != kind || out.upd_freq != nominal || !out.upd_ais || out.upd_frame != 0 || out.upd_error != 0)
      values = false;
  }
  check(timing, "hold pass at cycle 0 updates circuit c in cycle 12 + c");
  check(values, "hold pass sets each mode's F_nom and AIS, disabled circuit reported as kind 3");
}

void test_nominal_constants() {
  check(std::llround(2.048e6 * 4294967296.0 / 75e6) == 117281240, "E1 F_nom is the rounded line rate");
  check(std::llround(1.544e6 * 4294967296.0 / 75e6) == 88419060, "DS1 F_nom is the rounded line rate");
}

void test_nco_rate() {
  Bench bench(0x0002);
  bench.run(750000 + 28);
  unsigned falls[2] = {0, 0};
  bool aligned = true;
  for (uint64_t t = 29; t < bench.trace.size(); ++t) {
    const uint16_t before = bench.trace[t - 1].tclk, now = bench.trace[t].tclk;
    for (unsigned c = 0; c < 2; ++c)
      if (((before >> c) & 1) && !((now >> c) & 1)) ++falls[c];
    if ((bench.trace[t - 1].tdata ^ bench.trace[t].tdata) & ~(before & ~now) & 0x3) aligned = false;
  }
  check(falls[0] >= 20479 && falls[0] <= 20481, "E1 NCO gives 20,480 bits in 10 ms: " + std::to_string(falls[0]));
  check(falls[1] >= 15439 && falls[1] <= 15441, "DS1 NCO gives 15,440 bits in 10 ms: " + std::to_string(falls[1]));
  check(aligned, "TDATA changes only in the cycle TCLK falls");
}

void test_tracker() {
  Bench bench;
  const uint32_t last = kFirst + 40;
  bench.run(stamp_of(last) + 20, [&](uint64_t t, RecoveryInputs& in) { nominal_frames(t, in, last); });
  const RecoveryOutputs& anchor = bench.trace[kStamp + 9];
  check(anchor.trk_valid && anchor.trk_code == 6 && anchor.trk_frame == kFirst && anchor.locked &&
            anchor.trk_instant == (uint64_t(kStamp + 9375) << 24) && anchor.trk_offset == 84375 &&
            anchor.trk_period == (uint64_t(9375) << 24),
        "anchor sets instant, offset and period, reported the next cycle");
  bool stale = true, tracked = true;
  for (uint32_t n = kFirst + 1; n <= last; ++n) {
    const RecoveryOutputs& out = bench.trace[stamp_of(n) + 9];
    if (!out.trk_valid || out.trk_frame != n) {
      tracked = false;
      continue;
    }
    if (n < kFirst + 10 && out.trk_code != 5) stale = false;
    if (n >= kFirst + 10 && (out.trk_code != 0 || out.trk_residual != 0)) tracked = false;
  }
  check(stale, "the nine frames after the anchor are stale");
  check(tracked, "frames on the nominal timeline give residual 0");

  // Four instants without a frame declare loss of frame in the cycle after the fourth.
  bench.run(stamp_of(last) + 5 * 9375);
  uint64_t lof = 0;
  for (uint64_t t = stamp_of(last); t < bench.trace.size(); ++t)
    if (bench.trace[t].lof) lof = t;
  check(lof == stamp_of(last + 4) + 1, "loss of frame one cycle after the fourth missing instant: cycle " +
                                           std::to_string(lof) + ", expected " + std::to_string(stamp_of(last + 4) + 1));
  check(!bench.trace[lof].locked && bench.trace[lof + 12].upd_valid && bench.trace[lof + 12].upd_kind == 2,
        "loss of frame clears locked and starts a hold pass in the same cycle");
}

void test_early_frame() {
  Bench bench;
  bench.run(kStamp + 9375 + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, kFirst);
    if (t == kStamp + 200) {
      in.frame_valid = true;
      in.frame_number = kFirst + 10;
      in.frame_stamp = uint32_t(kStamp + 190);
    }
  });
  const RecoveryOutputs& out = bench.trace[kStamp + 201];
  check(out.trk_valid && out.trk_code == 4 && bench.model.counters().early == 1, "a frame before its instant is early");
}

void test_landing() {
  Bench bench;
  const uint32_t last = kFirst + 12;
  const uint64_t recenter = stamp_of(kFirst + 10) + 1000;
  const uint64_t strobe = stamp_of(kFirst + 11);       // instant of frame kFirst + 20
  bench.run(stamp_of(last) + 100, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, last);
    if (t == recenter) {
      in.land_valid = true;
      in.land_frame = kFirst + 10;
    }
    if (t == strobe + 2) {
      in.land_valid = true;
      in.land_frame = kFirst + 20;
    }
    if (t == 50) {
      in.land_valid = true;
      in.land_frame = kFirst;
    }
  });
  check(bench.model.counters().landings_ignored == 1, "a landing before the anchor is ignored");

  const RecoveryOutputs& guarded = bench.trace[strobe + 18 + 12];
  check(guarded.upd_valid && guarded.upd_circuit == 0 && guarded.upd_frame == kFirst + 20 &&
            !bench.trace[strobe + 18 + 11].upd_valid,
        "a landing for the frame latched last starts 18 cycles after its strobe");

  const RecoveryOutputs& first = bench.trace[recenter + 12];
  const int32_t e = first.upd_error;
  check(first.upd_valid && first.upd_circuit == 0 && first.upd_kind == 1 && first.upd_ais &&
            first.upd_base == (uint32_t(e >= 0 ? e >> 8 : ~(~e >> 8)) & 0xFFFFF) && first.upd_slip,
        "first landing re-centers by e >>> 8, with the empty buffer counted as a slip");

  const RecoveryOutputs& second = guarded;
  const int64_t ec = std::max<int64_t>(-(1 << 23), std::min<int64_t>((1 << 23) - 1, second.upd_error));
  const int32_t integral = int32_t(ec * 16);
  const int64_t proportional = std::max<int64_t>(-32768, std::min<int64_t>(32767, ec));
  const uint32_t freq = uint32_t(117281240u + uint32_t(integral >> 16) + uint32_t(proportional));
  check(second.upd_valid && second.upd_kind == 0 && !second.upd_ais && !second.upd_gear &&
            second.upd_integral == integral && second.upd_freq == freq && !second.upd_slip,
        "next landing runs the acquisition filter and removes AIS");
}

void test_write_port() {
  Bench bench;
  bench.run(10, [](uint64_t t, RecoveryInputs& in) {
    in.wr_valid = t < 4;
    in.wr_circuit = 5;
    in.wr_data = 0xA5;
    in.wr_count = t == 0 ? 0 : t == 1 ? 9 : 3;
  });
  check(bench.model.channel(5).written == 6 && bench.model.counters().bad_writes == 2,
        "writes count their bits, a count of 0 or above 8 is refused");
}

// The sinks must catch a flipped bit and a lost bit in a short run.
std::string bar_line(const std::string& text, const std::string& name) {
  const size_t at = text.find("bar  " + name);
  return at == std::string::npos ? std::string() : text.substr(at, text.find('\n', at) - at);
}

bool bar_passes(const std::string& text, const std::string& name) {
  const std::string line = bar_line(text, name);
  return line.size() > 6 && line.compare(line.size() - 6, 6, ": pass") == 0;
}

std::string short_run(const std::function<void(uint64_t, RecoveryOutputs&)>& tamper) {
  ScenarioConfig config = Scenario::named("fade-short");
  config.duration = 0.05;
  config.steps.clear();
  config.losses.clear();
  config.outages.clear();
  Scenario scenario(config);
  RecoveryModel model;
  uint64_t cycle = 0;
  while (!scenario.done()) {
    RecoveryOutputs out = model.step(scenario.next());
    if (tamper) tamper(cycle, out);
    scenario.observe(out);
    ++cycle;
  }
  return scenario.report().text;
}

void test_sinks() {
  const std::string clean = short_run(nullptr);
  check(bar_passes(clean, "output equals") && bar_passes(clean, "no slip"), "clean short run: " +
        bar_line(clean, "output equals"));
  const uint64_t at = 3400000;
  const std::string flipped = short_run([&](uint64_t t, RecoveryOutputs& out) {
    if (t >= at && t < at + 60) out.tdata ^= 1u << 3;
  });
  check(!bar_passes(flipped, "output equals"), "a flipped bit fails: " + bar_line(flipped, "output equals"));
  const std::string dropped = short_run([&](uint64_t t, RecoveryOutputs& out) {
    if (t >= at && t < at + 200) out.tclk &= uint16_t(~(1u << 7));
  });
  check(!bar_passes(dropped, "no slip"), "a lost bit fails: " + bar_line(dropped, "no slip"));
}

}  // namespace

int main() {
  test_nominal_constants();
  test_reset_and_hold();
  test_nco_rate();
  test_tracker();
  test_early_frame();
  test_landing();
  test_write_port();
  test_sinks();
  std::printf("%s: %d failed\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
