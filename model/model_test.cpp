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

constexpr uint64_t kStages = 3;             // input register stages of the channel
constexpr uint64_t kLongestRun = 10000000;   // cycles

// Steps the model, letting `drive` set the inputs of each cycle. A run or a
// trace read beyond these bounds fails its check instead of running away.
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
    if (until > kLongestRun) {
      check(false, "bench run to cycle " + std::to_string(until) + " is beyond " + std::to_string(kLongestRun));
      return;
    }
    while (cycle < until) {
      RecoveryInputs in = idle;
      if (drive) drive(cycle, in);
      trace.push_back(model.step(in));
      ++cycle;
    }
  }

  const RecoveryOutputs& at(uint64_t t) const {
    static const RecoveryOutputs none;
    if (t < trace.size()) return trace[t];
    check(false, "trace read at cycle " + std::to_string(t) + " beyond its end at " + std::to_string(trace.size()));
    return none;
  }
};

// Deliver frames on the nominal timeline from frame 996 stamped at cycle 90, so
// the tracker anchors on frame 1000 after four steady arrivals. A frame is driven
// 8 cycles after its stamp and reported one cycle after it leaves the stages.
constexpr uint32_t kHunt = 4;
constexpr uint32_t kFirst = 1000;
constexpr uint64_t kStamp = 90 + kHunt * 9375;
constexpr uint64_t kAnchorOffset = 89063;
constexpr uint32_t kModulus = 589824;
uint64_t stamp_of(uint32_t frame) { return uint64_t(int64_t(kStamp) + 9375 * int64_t(int32_t(frame - kFirst))); }
uint64_t instant_of(uint32_t frame) { return stamp_of(frame) - kAnchorOffset; }   // from kFirst + 10
uint64_t report_after(uint64_t driven) { return driven + kStages + 1; }
uint64_t report_of(uint32_t frame) { return report_after(stamp_of(frame) + 8); }

void nominal_frames(uint64_t cycle, RecoveryInputs& in, uint32_t last_frame,
                    const std::function<bool(uint32_t)>& lost = nullptr) {
  const uint64_t start = stamp_of(kFirst - kHunt);
  if (cycle < start + 8) return;
  const uint64_t since = cycle - start - 8;
  const uint32_t n = kFirst - kHunt + uint32_t(since / 9375);
  if (since % 9375 != 0 || n > last_frame || (lost && lost(n))) return;
  in.frame_valid = true;
  in.frame_number = n;
  in.frame_stamp = uint32_t(since + start);
}

std::vector<uint64_t> anchors(const Bench& bench) {
  std::vector<uint64_t> frames;
  for (const RecoveryOutputs& out : bench.trace)
    if (out.trk_valid && out.trk_code == 6) frames.push_back(out.trk_frame);
  return frames;
}

size_t anchor_count(const Bench& bench) { return anchors(bench).size(); }

// Code of the tracker's report on frame n, delivered on the nominal timeline.
int code_of(const Bench& bench, uint32_t n) {
  const RecoveryOutputs& out = bench.at(report_of(n));
  return out.trk_valid && out.trk_frame == n ? out.trk_code : -1;
}

std::vector<uint64_t> lof_cycles(const Bench& bench) {
  std::vector<uint64_t> cycles;
  for (uint64_t t = 0; t < bench.trace.size(); ++t)
    if (bench.trace[t].lof) cycles.push_back(t);
  return cycles;
}

std::string cycles_text(const std::vector<uint64_t>& cycles) {
  std::string text = cycles.empty() ? "none" : "";
  for (uint64_t t : cycles) text += (text.empty() ? "" : " ") + std::to_string(t);
  return text;
}

// The reset hold pass is requested in cycle 3, as the first driven inputs leave
// the stages. Circuit c reads mode and enable in cycle 3 + c, which the host
// drove in cycle c, and its results take effect in cycle 15 + c.
constexpr uint64_t kPassLatency = 12;
constexpr uint32_t kNominalE1 = 117281240u, kNominalDs1 = 88419060u;
uint64_t hold_effect(unsigned circuit) { return kStages + kPassLatency + circuit; }

bool hold_values(const Bench& bench, const std::function<uint16_t(uint64_t)>& mode,
                 const std::function<uint16_t(uint64_t)>& enable) {
  bool values = true;
  for (unsigned c = 0; c < 16; ++c) {
    const RecoveryOutputs& out = bench.at(hold_effect(c));
    const uint64_t driven = hold_effect(c) - kPassLatency - kStages;
    const bool ds1 = (mode(driven) >> c) & 1;
    const bool enabled = (enable(driven) >> c) & 1;
    const uint32_t nominal = ds1 ? kNominalDs1 : kNominalE1;
    if (!out.upd_valid || out.upd_circuit != c || out.upd_kind != (enabled ? 2 : 3) || out.upd_freq != nominal ||
        !out.upd_ais || out.upd_frame != 0 || out.upd_error != 0)
      values = false;
  }
  return values;
}

void test_reset_and_hold() {
  const uint16_t mode = 0x00F0, enable = 0xFFF7;
  Bench bench(mode, enable);
  bench.run(40);
  const RecoveryOutputs& first = bench.at(0);
  check(first.tick == 0 && first.tdata == 0xFFFF && first.tclk == 0 && !first.locked && !first.upd_valid,
        "cycle 0 outputs are the reset values");
  bool timing = true;
  for (uint64_t t = 0; t < 40; ++t) {
    const RecoveryOutputs& out = bench.at(t);
    const bool expected = t >= hold_effect(0) && t < hold_effect(16);
    if (out.upd_valid != expected || (expected && out.upd_circuit != t - hold_effect(0))) timing = false;
  }
  check(timing, "reset hold pass requested in cycle 3 updates circuit c in cycle 15 + c");
  check(hold_values(bench, [&](uint64_t) { return mode; }, [&](uint64_t) { return enable; }),
        "hold pass sets each mode's F_nom and AIS, disabled circuit reported as kind 3");
}

void test_input_stages() {
  // Delay of mode and enable, through the reset hold pass.
  const uint64_t mode_from = 5, disable_from = 7;
  const auto mode = [&](uint64_t t) -> uint16_t { return t >= mode_from ? 0xFFFF : 0; };
  const auto enable = [&](uint64_t t) -> uint16_t { return t >= disable_from ? 0 : 0xFFFF; };
  Bench hold;
  hold.run(40, [&](uint64_t t, RecoveryInputs& in) {
    in.mode = mode(t);
    in.enable = enable(t);
  });
  check(hold_values(hold, mode, enable),
        "reset hold pass reads circuit c's mode and enable as driven in cycle c: DS1 from cycle 5 reaches circuit 5, "
        "disable from cycle 7 reaches circuit 7");

  // A write driven in cycle 0 leaves the stages in cycle 3 and counts in W from cycle 4.
  Bench write;
  std::string counts;
  bool delayed = true;
  for (uint64_t t = 0; t < 6; ++t) {
    write.run(t + 1, [&](uint64_t cycle, RecoveryInputs& in) {
      in.wr_valid = cycle == 0;
      in.wr_circuit = 5;
      in.wr_data = 0xA5;
      in.wr_count = 3;
    });
    const uint32_t written = write.model.channel(5).written;
    counts += (counts.empty() ? "" : " ") + std::to_string(written);
    if (written != (t >= kStages ? 3u : 0u)) delayed = false;
  }
  check(delayed, "a write of cycle 0 counts in W from cycle 4: W after cycles 0 to 5 is " + counts);

  // One cycle of link_down while locked declares loss of frame one cycle after it leaves the stages.
  const uint32_t last = kFirst + 20;
  const uint64_t down = stamp_of(last) + 1000;
  Bench link;
  link.run(down + 40, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, last);
    in.link_down = t == down;
  });
  const std::vector<uint64_t> lof = lof_cycles(link);
  check(lof.size() == 1 && lof[0] == report_after(down),
        "link_down of cycle " + std::to_string(down) + " gives loss of frame in cycle " + cycles_text(lof) +
            ", expected " + std::to_string(report_after(down)));
}

void test_nominal_constants() {
  check(std::llround(2.048e6 * 4294967296.0 / 75e6) == 117281240, "E1 F_nom is the rounded line rate");
  check(std::llround(1.544e6 * 4294967296.0 / 75e6) == 88419060, "DS1 F_nom is the rounded line rate");
}

// A DS1 circuit among the first three takes the DS1 F_nom from the reset hold pass.
void test_reset_ds1() {
  Bench bench(0x0007);
  bench.run(hold_effect(16));
  std::string rates;
  bool ds1 = true;
  for (unsigned c = 0; c < 3; ++c) {
    const RecoveryOutputs& out = bench.at(hold_effect(c));
    const uint32_t freq = bench.model.channel(c).freq;
    rates += (rates.empty() ? "" : " ") + std::to_string(freq);
    if (!out.upd_valid || out.upd_circuit != c || out.upd_kind != 2 || out.upd_freq != kNominalDs1 ||
        freq != kNominalDs1)
      ds1 = false;
  }
  check(ds1, "DS1 circuits 0 to 2 take the DS1 F_nom 88419060 from the reset hold pass: F " + rates);
}

// Counted from the end of the reset hold pass, with the DS1 circuit among the first three.
void test_nco_rate() {
  Bench bench(0x0004);
  const uint64_t from = hold_effect(16);
  bench.run(from + 750000 + 1);
  const unsigned circuits[2] = {0, 2};
  unsigned falls[2] = {0, 0};
  bool aligned = true;
  for (uint64_t t = from + 1; t < bench.trace.size(); ++t) {
    const uint16_t before = bench.trace[t - 1].tclk, now = bench.trace[t].tclk;
    for (unsigned k = 0; k < 2; ++k)
      if (((before >> circuits[k]) & 1) && !((now >> circuits[k]) & 1)) ++falls[k];
    if ((bench.trace[t - 1].tdata ^ bench.trace[t].tdata) & ~(before & ~now) & 0x5) aligned = false;
  }
  check(falls[0] >= 20479 && falls[0] <= 20481, "E1 NCO gives 20,480 bits in 10 ms: " + std::to_string(falls[0]));
  check(falls[1] >= 15439 && falls[1] <= 15441, "DS1 NCO gives 15,440 bits in 10 ms: " + std::to_string(falls[1]));
  check(aligned, "TDATA changes only in the cycle TCLK falls");
}

// The host disables a circuit, writes its mode and enables it again, 375 cycles
// (5 us) apart, which is about one SPI write each.
constexpr uint64_t kHostSpacing = 375;

void host_change(uint64_t from, unsigned circuit, bool ds1, uint64_t cycle, RecoveryInputs& in) {
  const uint16_t bit = uint16_t(1u << circuit);
  if (cycle >= from && cycle < from + 2 * kHostSpacing) in.enable &= uint16_t(~bit);
  if (cycle >= from + kHostSpacing) in.mode = ds1 ? in.mode | bit : in.mode & uint16_t(~bit);
}

// One DS1 frame of bits (193) written to the circuit 100 cycles after each
// nominal frame's stamp, then its landing.
void ds1_container(uint64_t cycle, RecoveryInputs& in, unsigned circuit, uint32_t last_frame) {
  const uint64_t start = stamp_of(kFirst - kHunt) + 100;
  if (cycle < start) return;
  const uint64_t since = (cycle - start) % 9375;
  const uint32_t n = kFirst - kHunt + uint32_t((cycle - start) / 9375);
  if (n > last_frame) return;
  if (since < 25) {
    in.wr_valid = true;
    in.wr_circuit = uint8_t(circuit);
    in.wr_data = 0xFF;
    in.wr_count = since < 24 ? 8 : 1;
  } else if (since == 25) {
    in.land_valid = true;
    in.land_frame = n;
  }
}

const RecoveryOutputs* landing_update(const Bench& bench, unsigned circuit, uint32_t frame) {
  for (const RecoveryOutputs& out : bench.trace)
    if (out.upd_valid && out.upd_circuit == circuit && out.upd_frame == frame) return &out;
  return nullptr;
}

void test_mode_in_hunt() {
  const unsigned circuit = 5;
  const uint64_t from = 1000;
  const uint32_t last = kFirst + 17;
  Bench bench;
  bench.run(stamp_of(last) + 200, [&](uint64_t t, RecoveryInputs& in) {
    host_change(from, circuit, true, t, in);
    nominal_frames(t, in, last);
    ds1_container(t, in, circuit, last);
  });

  // HOLD PASSES
  std::string seen;
  bool holds = true;
  const uint32_t freq[3] = {kNominalE1, kNominalDs1, kNominalDs1};
  for (unsigned k = 0; k < 3; ++k) {
    const RecoveryOutputs& out = bench.at(from + k * kHostSpacing + hold_effect(circuit));
    seen += (seen.empty() ? "" : ", ") + (out.upd_valid ? "kind " + std::to_string(out.upd_kind) + " F " +
                                                             std::to_string(out.upd_freq) : std::string("none"));
    if (!out.upd_valid || out.upd_circuit != circuit || out.upd_kind != (k < 2 ? 3 : 2) || out.upd_freq != freq[k] ||
        !out.upd_ais)
      holds = false;
  }
  size_t updates = 0;
  for (uint64_t t = 0; t < report_of(kFirst); ++t) updates += bench.at(t).upd_valid;
  check(holds && updates == 64,
        "disable, DS1 mode and enable in hunt each request a hold pass: circuit 5 gets " + seen + ", " +
            std::to_string(updates) + " updates before the anchor");

  // RATE
  const uint64_t rate_from = from + kHostSpacing + hold_effect(circuit) + 1;
  unsigned falls = 0;
  for (uint64_t t = rate_from + 1; t <= rate_from + 75000; ++t)
    falls += ((bench.at(t - 1).tclk >> circuit) & 1) && !((bench.at(t).tclk >> circuit) & 1);
  check(falls >= 1543 && falls <= 1545, "circuit 5 runs at DS1 from its mode's hold pass: " + std::to_string(falls) +
        " bits in 1 ms");

  // RE-CENTER
  const RecoveryOutputs* recenter = landing_update(bench, circuit, kFirst + 16);
  const RecoveryOutputs* filter = landing_update(bench, circuit, kFirst + 17);
  check(recenter && filter && recenter->upd_kind == 1 && recenter->upd_freq == kNominalDs1 && filter->upd_kind == 0 &&
            filter->upd_error > -512 && filter->upd_error < 512,
        "circuit 5 re-centers at its DS1 target: error of the first filter pass " +
            (filter ? std::to_string(filter->upd_error) : std::string("missing")) + ", within 2 bits");
}

void test_mode_while_locked() {
  const unsigned circuit = 5;
  const uint64_t from = report_of(kFirst) + 1000;
  Bench bench;
  bench.run(from + 2 * kHostSpacing + hold_effect(16), [&](uint64_t t, RecoveryInputs& in) {
    host_change(from, circuit, true, t, in);
    nominal_frames(t, in, kFirst + 8);
  });
  size_t updates = 0;
  for (uint64_t t = report_of(kFirst); t < bench.trace.size(); ++t) updates += bench.at(t).upd_valid;
  check(bench.at(from).locked && updates == 0 && bench.model.channel(circuit).freq == kNominalE1,
        "disable, DS1 mode and enable while locked request no hold pass: " + std::to_string(updates) + " updates");
}

// A change that leaves the stages while the reset hold pass issues waits for it,
// and a later change replaces the waiting request.
void test_mode_queue() {
  Bench bench;
  bench.run(80, [](uint64_t t, RecoveryInputs& in) {
    if (t >= 1) in.mode = 0x0200;
    if (t >= 2) in.enable = 0xEFFF;
  });
  std::vector<uint64_t> starts;
  size_t updates = 0;
  for (uint64_t t = 0; t < bench.trace.size(); ++t) {
    const RecoveryOutputs& out = bench.at(t);
    updates += out.upd_valid;
    if (out.upd_valid && out.upd_circuit == 0) starts.push_back(t);
  }
  const RecoveryOutputs& ds1 = bench.at(31 + 9);
  const RecoveryOutputs& disabled = bench.at(31 + 12);
  check(starts.size() == 2 && starts[0] == 15 && starts[1] == 31 && updates == 32 && ds1.upd_kind == 2 &&
            ds1.upd_freq == kNominalDs1 && disabled.upd_kind == 3,
        "changes leaving the stages in cycles 4 and 5 give one hold pass after the reset pass: passes update circuit 0 "
        "in cycles " + cycles_text(starts) + ", " + std::to_string(updates) + " updates");
}

void test_tracker() {
  Bench bench;
  const uint32_t last = kFirst + 40;
  bench.run(stamp_of(last) + 20, [&](uint64_t t, RecoveryInputs& in) { nominal_frames(t, in, last); });
  bool silent = true;
  for (uint64_t t = 0; t < report_of(kFirst); ++t) silent = silent && !bench.at(t).trk_valid && !bench.at(t).locked;
  check(silent, "no tracker output and no lock before the fourth steady arrival");
  const RecoveryOutputs& anchor = bench.at(report_of(kFirst));
  check(anchor.trk_valid && anchor.trk_code == 6 && anchor.trk_frame == kFirst && anchor.locked &&
            anchor.trk_instant == (instant_of(kFirst + 10) << 24) && anchor.trk_offset == int32_t(kAnchorOffset) &&
            anchor.trk_period == (uint64_t(9375) << 24),
        "anchor sets instant, offset and period, reported one cycle after the frame leaves the stages");
  bool stale = true, tracked = true;
  for (uint32_t n = kFirst + 1; n <= last; ++n) {
    const RecoveryOutputs& out = bench.at(report_of(n));
    if (!out.trk_valid || out.trk_frame != n) {
      tracked = false;
      continue;
    }
    if (n < kFirst + 16 && out.trk_code != 5) stale = false;
    if (n >= kFirst + 16 && (out.trk_code != 0 || out.trk_residual != 0)) tracked = false;
  }
  check(stale, "the 15 frames after the anchor are stale");
  check(tracked, "frames on the nominal timeline give residual 0");

  // The fifth instant after the last frame is that of frame last + 14.
  bench.run(stamp_of(last) + 6 * 9375);
  const std::vector<uint64_t> lof = lof_cycles(bench);
  check(lof.size() == 1 && lof[0] == instant_of(last + 14) + 1,
        "loss of frame one cycle after the fifth missing instant: cycle " + cycles_text(lof) + ", expected " +
            std::to_string(instant_of(last + 14) + 1));
  check(!lof.empty() && !bench.at(lof[0]).locked && bench.at(lof[0] + 12).upd_valid &&
            bench.at(lof[0] + 12).upd_kind == 2,
        "loss of frame clears locked and starts a hold pass in the same cycle");
}

void test_missing_limits() {
  const uint32_t gap = kFirst + 30, last = kFirst + 60;
  Bench three;
  three.run(stamp_of(last) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, last, [&](uint32_t n) { return n >= gap && n < gap + 3; });
  });
  check(lof_cycles(three).empty(), "three lost frames keep the lock: loss of frame at " + cycles_text(lof_cycles(three)));

  Bench four;
  four.run(stamp_of(last) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, last, [&](uint32_t n) { return n >= gap && n < gap + 4; });
  });
  const std::vector<uint64_t> lof = lof_cycles(four);
  check(lof.size() == 1 && lof[0] == instant_of(gap - 1 + 14) + 1,
        "four lost frames declare loss of frame: cycle " + cycles_text(lof));

  // The frame leaves the stages in the cycle of the instant of frame last + 10,
  // and four more instants leave missing at 4.
  const uint32_t end = kFirst + 40;
  Bench same;
  same.run(instant_of(end + 16) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, end);
    if (t + kStages == instant_of(end + 10)) {
      in.frame_valid = true;
      in.frame_number = end + 1;
      in.frame_stamp = uint32_t(t - 8);
    }
  });
  const std::vector<uint64_t> late = lof_cycles(same);
  check(late.size() == 1 && late[0] == instant_of(end + 15) + 1,
        "an instant in the cycle of a frame leaves missing at 0: loss of frame at " + cycles_text(late) +
            ", expected " + std::to_string(instant_of(end + 15) + 1));
}

// Switch S announced by the 16 frames before it. The window opens at S - 10.
void announce(RecoveryInputs& in, uint32_t switch_frame) {
  if (in.frame_valid && in.frame_number >= switch_frame - 16 && in.frame_number < switch_frame) {
    in.switch_valid = true;
    in.switch_frame = switch_frame;
  }
}

void test_window() {
  const uint32_t first = kFirst + 60, second = first + 33;

  // Nine lost frames in the window keep the lock, and the 11th missing instant declares loss of frame.
  Bench gap;
  gap.run(instant_of(first + 40) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, first + 14, [&](uint32_t n) { return n >= first - 4 && n <= first + 4; });
    announce(in, first);
  });
  const std::vector<uint64_t> lof = lof_cycles(gap);
  check(lof.size() == 1 && lof[0] == instant_of(first + 14 + 20) + 1,
        "in the window nine lost frames keep the lock and ten declare loss of frame: cycle " + cycles_text(lof) +
            ", expected " + std::to_string(instant_of(first + 34) + 1));

  // A second switch 33 frames after the first extends the open window.
  Bench pair;
  pair.run(stamp_of(second + 45) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, second + 45);
    announce(in, first);
    announce(in, second);
  });
  std::vector<uint64_t> closed;
  bool open = true;
  for (uint32_t n = first - 10; n <= second + 45; ++n) {
    const RecoveryOutputs& out = pair.at(report_of(n));
    if (out.trk_code == 2) closed.push_back(n - first);
    else if (out.trk_code != 1 && closed.empty()) open = false;
  }
  check(open && closed.size() == 1 && closed[0] == 69,
        "a second switch 33 frames later holds the window until frame S + 69: closed at S + " + cycles_text(closed));

  // A switch in the cycle of the closing frame is kept and opens its own window at S - 10.
  Bench plain;
  plain.run(stamp_of(first + 60) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, first + 60);
    announce(in, first);
  });
  uint32_t close = 0;
  for (uint32_t n = first; n <= first + 60 && !close; ++n)
    if (code_of(plain, n) == 2) close = n;
  if (!close) {
    check(false, "a switch with the closing frame: the window never closed within S + 60");
    return;
  }
  const uint32_t later = close + 20;
  Bench closing;
  closing.run(stamp_of(later) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, later);
    announce(in, first);
    if (in.frame_valid && in.frame_number == close) {
      in.switch_valid = true;
      in.switch_frame = later;
    }
  });
  std::string codes;
  bool reopened = code_of(closing, close) == 2;
  for (uint32_t n = close + 1; n <= later - 9; ++n) {
    reopened = reopened && code_of(closing, n) == (n < later - 10 ? 0 : 1);
    codes += std::to_string(code_of(closing, n));
  }
  check(reopened, "a switch with the closing frame clears the window and reopens it at the new S - 10: codes " +
                      codes + " after the close at S + " + std::to_string(close - first));
}

// Frames 996 to 1008, one of them moved, renumbered or hidden by link_down.
struct Arrival {
  uint32_t frame;
  int64_t shift = 0;
  uint32_t number = 0;              // sent instead of the frame's own, when not 0
};

std::vector<uint64_t> hunt(const Arrival& odd, uint64_t down = 0) {
  Bench bench;
  bench.run(stamp_of(kFirst + 8) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, kFirst + 8, [&](uint32_t n) { return n == odd.frame; });
    if (t == uint64_t(int64_t(stamp_of(odd.frame)) + odd.shift) + 8) {
      in.frame_valid = true;
      in.frame_number = odd.number ? odd.number : odd.frame;
      in.frame_stamp = uint32_t(t - 8);
    }
    in.link_down = t == down;
  });
  return anchors(bench);
}

void test_hunt() {
  const uint32_t moved = kFirst - 2;
  for (int64_t shift : {64, -64, 65, -65}) {
    const std::vector<uint64_t> seen = hunt({moved, shift});
    const uint32_t expected = shift == 64 || shift == -64 ? kFirst : kFirst + 3;
    check(seen.size() == 1 && seen[0] == expected, "an arrival " + std::to_string(shift) +
          " ticks off the frame period anchors on frame " + cycles_text(seen) + ", expected " + std::to_string(expected));
  }

  const std::vector<uint64_t> renumbered = hunt({moved, 0, kFirst + 50});
  check(renumbered.size() == 1 && renumbered[0] == kFirst + 3,
        "a frame number out of sequence restarts the run: anchor on frame " + cycles_text(renumbered));

  const std::vector<uint64_t> pulse = hunt({kFirst + 100}, stamp_of(moved) + 5000);
  check(pulse.size() == 1 && pulse[0] == kFirst + 2,
        "one cycle of link_down between frames clears the run: anchor on frame " + cycles_text(pulse));
  const std::vector<uint64_t> hidden = hunt({kFirst + 100}, stamp_of(moved) + 8);
  check(hidden.size() == 1 && hidden[0] == kFirst + 3,
        "a frame during link_down is ignored: anchor on frame " + cycles_text(hidden));

  // run, last and last_t reset to 0, so frame 1 stamped 9,375 is already steady.
  Bench reset;
  reset.run(6 * 9375 + 20, [](uint64_t t, RecoveryInputs& in) {
    if (t < 9375 + 8 || (t - 8) % 9375 != 0) return;
    in.frame_valid = true;
    in.frame_number = uint32_t((t - 8) / 9375);
    in.frame_stamp = uint32_t(t - 8);
  });
  const std::vector<uint64_t> from_reset = anchors(reset);
  check(from_reset.size() == 1 && from_reset[0] == 4,
        "after reset frames 1 to 4 anchor on frame 4: anchor on frame " + cycles_text(from_reset));
}

void test_switch_in_hunt() {
  const uint32_t target = kFirst + 12;
  for (uint32_t from : {kFirst - kHunt, kFirst}) {
    Bench bench;
    bench.run(stamp_of(kFirst + 17) + 20, [&](uint64_t t, RecoveryInputs& in) {
      nominal_frames(t, in, kFirst + 17);
      if (in.frame_valid && in.frame_number >= from && in.frame_number <= kFirst) {
        in.switch_valid = true;
        in.switch_frame = target;
      }
    });
    const std::string who = from == kFirst ? "by the anchor frame alone" : "only in hunt";
    check(code_of(bench, kFirst + 16) == 1, "a switch announced " + who + " opens the window after the anchor: code " +
          std::to_string(code_of(bench, kFirst + 16)));
  }

  // S is known from the headers before a link loss that starts in its window.
  const uint32_t target_after = kFirst + 40;
  for (uint32_t anchor : {target_after + 31, target_after + 32}) {
    Bench bench;
    const uint64_t down = stamp_of(target_after + 20) + 100, up = stamp_of(anchor - 4) - 100;
    bench.run(stamp_of(anchor + 16) + 20, [&](uint64_t t, RecoveryInputs& in) {
      nominal_frames(t, in, anchor + 16, [&](uint32_t n) { return n > target_after + 20 && n < anchor - 4; });
      announce(in, target_after);
      in.link_down = t >= down && t < up;
    });
    const std::vector<uint64_t> seen = anchors(bench);
    const bool kept = anchor - target_after < 32;
    const int code = code_of(bench, anchor + 16);
    check(seen.size() == 2 && seen[1] == anchor && code == (kept ? 1 : 0),
          std::string("an anchor ") + std::to_string(anchor - target_after) + " frames after S " +
              (kept ? "keeps" : "forgets") + " it: anchors on " + cycles_text(seen) + ", frame n + 16 code " +
              std::to_string(code));
  }
}

// A far restart counts from a lower number, so an anchor far below S forgets it.
void test_keep_before_switch() {
  const uint32_t target = kFirst + 100;
  for (uint32_t anchor : {target - 31, target - 32}) {
    Bench bench;
    const uint64_t down = stamp_of(kFirst + 20) + 100, up = stamp_of(anchor - 4) - 100;
    bench.run(stamp_of(target - 9) + 20, [&](uint64_t t, RecoveryInputs& in) {
      nominal_frames(t, in, target - 9, [&](uint32_t n) { return n > kFirst + 20 && n < anchor - 4; });
      if (in.frame_valid && in.frame_number == kFirst + 18) {
        in.switch_valid = true;
        in.switch_frame = target;
      }
      in.link_down = t >= down && t < up;
    });
    const std::vector<uint64_t> seen = anchors(bench);
    const bool kept = target - anchor < 32;
    const int code = code_of(bench, target - 10);
    check(seen.size() == 2 && seen[1] == anchor && code == (kept ? 1 : 0),
          std::string("an anchor ") + std::to_string(target - anchor) + " frames before S " +
              (kept ? "keeps" : "forgets") + " it: anchors on " + cycles_text(seen) + ", frame S - 10 code " +
              std::to_string(code));
  }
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
  const RecoveryOutputs& out = bench.at(report_after(kStamp + 200));
  check(out.trk_valid && out.trk_code == 4 && bench.model.counters().early == 1, "a frame before its instant is early");
}

// Once the frames stop, loss of frame follows the fifth missing instant, or the
// 11th when the window is open.
uint64_t loss_cycle(uint32_t stop, bool window) { return instant_of(stop + (window ? 20 : 14)) + 1; }

std::string loss_text(const std::vector<uint64_t>& lof, uint32_t stop, bool window) {
  return "loss of frame at " + cycles_text(lof) + ", expected " + std::to_string(loss_cycle(stop, window));
}

// Frames from 996 to `stop`, with switch `target` announced by the hunt frames
// before the anchor and `extra` applied to every cycle's inputs.
std::vector<uint64_t> stop_after(Bench& bench, uint32_t stop, uint32_t target,
                                 const std::function<void(uint64_t, RecoveryInputs&)>& extra = nullptr) {
  bench.run(loss_cycle(stop, true) + 20, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, stop);
    if (target && in.frame_valid && in.frame_number < kFirst) {
      in.switch_valid = true;
      in.switch_frame = target;
    }
    if (extra) extra(t, in);
  });
  return lof_cycles(bench);
}

void test_window_opening() {
  const auto effect = [](bool window) { return window ? "opens the window" : "leaves the window clear"; };

  // AT THE ANCHOR
  for (uint32_t lead : {10u, 11u}) {
    Bench bench;
    const std::vector<uint64_t> lof = stop_after(bench, kFirst, kFirst + lead);
    const bool window = lead <= 10;
    check(lof.size() == 1 && lof[0] == loss_cycle(kFirst, window),
          "an anchor " + std::to_string(lead) + " frames before S " + effect(window) + ": " +
              loss_text(lof, kFirst, window));
  }

  // S learnt before a link loss opens the window at the anchor only while it is kept.
  const uint32_t target = kFirst + 40;
  for (uint32_t anchor : {target + 31, target + 32}) {
    Bench bench;
    const uint64_t down = stamp_of(target + 20) + 100, up = stamp_of(anchor - 4) - 100;
    bench.run(loss_cycle(anchor, true) + 20, [&](uint64_t t, RecoveryInputs& in) {
      nominal_frames(t, in, anchor, [&](uint32_t n) { return n > target + 20 && n < anchor - 4; });
      announce(in, target);
      in.link_down = t >= down && t < up;
    });
    const std::vector<uint64_t> lof = lof_cycles(bench);
    const bool window = anchor - target < 32;
    check(anchor_count(bench) == 2 && lof.size() == 2 && lof[1] == loss_cycle(anchor, window),
          "an anchor " + std::to_string(anchor - target) + " frames after S " + effect(window) + ": " +
              loss_text(lof, anchor, window));
  }

  // A switch in the anchor cycle is taken after the window test, which sees the S from before.
  for (uint32_t before : {0u, kFirst + 5}) {
    Bench bench;
    const uint32_t announced = before ? kFirst + 40 : kFirst + 5;
    const std::vector<uint64_t> lof = stop_after(bench, kFirst, before, [&](uint64_t, RecoveryInputs& in) {
      if (!in.frame_valid || in.frame_number != kFirst) return;
      in.switch_valid = true;
      in.switch_frame = announced;
    });
    const bool window = before != 0;
    check(lof.size() == 1 && lof[0] == loss_cycle(kFirst, window),
          std::string(window ? "a later switch in the anchor cycle keeps the window opened by the earlier S: "
                             : "a switch announced by the anchor frame alone leaves the window clear at the anchor: ") +
              loss_text(lof, kFirst, window));
  }

  // STALE AND EARLY FRAMES
  for (uint32_t stop : {kFirst + 1, kFirst + 2}) {
    Bench bench;
    const std::vector<uint64_t> lof = stop_after(bench, stop, kFirst + 12);
    const bool window = stop == kFirst + 2;
    const RecoveryOutputs& out = bench.at(report_of(stop));
    check(out.trk_code == 5 && out.trk_residual == 0 && lof.size() == 1 && lof[0] == loss_cycle(stop, window),
          "stale frame S - " + std::to_string(kFirst + 12 - stop) + " " + effect(window) +
              " and stays stale: code " + std::to_string(out.trk_code) + ", " + loss_text(lof, stop, window));
  }
  for (uint32_t lead : {20u, 21u}) {
    Bench bench;
    const std::vector<uint64_t> lof = stop_after(bench, kFirst, kFirst + lead, [](uint64_t t, RecoveryInputs& in) {
      if (t != kStamp + 200) return;
      in.frame_valid = true;
      in.frame_number = kFirst + 10;
      in.frame_stamp = uint32_t(kStamp + 190);
    });
    const bool window = lead <= 20;
    const RecoveryOutputs& out = bench.at(report_after(kStamp + 200));
    check(out.trk_code == 4 && lof.size() == 1 && lof[0] == loss_cycle(kFirst, window),
          "early frame S - " + std::to_string(lead - 10) + " " + effect(window) + ": " + loss_text(lof, kFirst, window));
  }
}

void test_landing() {
  Bench bench(0, 0xFFFD);
  const uint32_t last = kFirst + 42;
  const uint64_t recenter = stamp_of(kFirst + 16) + 1000;
  const uint64_t strobe = instant_of(kFirst + 26);
  const uint64_t underrun = stamp_of(kFirst + 40) + 1000;
  bench.run(underrun + 40, [&](uint64_t t, RecoveryInputs& in) {
    nominal_frames(t, in, last);
    const std::pair<uint64_t, uint32_t> landings[] = {
        {50, kFirst}, {stamp_of(kFirst + 15) + 1000, kFirst + 15}, {recenter, kFirst + 16},
        {strobe + 2, kFirst + 26}, {underrun, kFirst + 40}};
    for (const auto& landing : landings)
      if (t == landing.first) {
        in.land_valid = true;
        in.land_frame = landing.second;
      }
  });
  check(bench.model.counters().landings_ignored == 2, "landings before the anchor and before frame n + 16 are ignored");

  // The strobe comes from tick, which no stage delays, so the landing that
  // leaves the stages at strobe + 5 still waits for strobe + 18.
  const RecoveryOutputs& guarded = bench.at(strobe + 18 + 12);
  check(guarded.upd_valid && guarded.upd_circuit == 0 && guarded.upd_frame == kFirst + 26 &&
            !bench.at(strobe + 18 + 11).upd_valid,
        "a landing for the frame latched last starts 18 cycles after its strobe");

  const RecoveryOutputs& first = bench.at(recenter + kStages + 12);
  const int32_t e = first.upd_error;
  const int64_t move = e >= 0 ? e >> 8 : ~(~e >> 8);
  check(first.upd_valid && first.upd_circuit == 0 && first.upd_frame == kFirst + 16 && first.upd_kind == 1 &&
            first.upd_ais && first.upd_base == uint32_t((move % kModulus + kModulus) % kModulus) && !first.upd_slip &&
            !bench.at(recenter + kStages + 11).upd_valid,
        "first landing starts as it leaves the stages, re-centers by e >>> 8 modulo 589,824 and counts no slip");

  const RecoveryOutputs& second = guarded;
  const int64_t ec = std::max<int64_t>(-(1 << 23), std::min<int64_t>((1 << 23) - 1, second.upd_error));
  const int32_t integral = int32_t(ec * 16);
  const int64_t proportional = std::max<int64_t>(-32768, std::min<int64_t>(32767, ec));
  const uint32_t freq = uint32_t(kNominalE1 + uint32_t(integral >> 16) + uint32_t(proportional));
  check(second.upd_valid && second.upd_kind == 0 && !second.upd_ais && !second.upd_gear &&
            second.upd_integral == integral && second.upd_freq == freq && !second.upd_slip,
        "next landing runs the acquisition filter and removes AIS");

  // Nothing is written, so the reader runs out of data 3 ms after the first re-center.
  const RecoveryOutputs& slipped = bench.at(underrun + kStages + 12);
  const RecoveryOutputs& disabled = bench.at(underrun + kStages + 13);
  check(slipped.upd_valid && slipped.upd_circuit == 0 && slipped.upd_slip && slipped.upd_kind == 1 &&
            bench.model.channel(0).slips == 1,
        "an underrun counts a slip and re-centers");
  check(disabled.upd_valid && disabled.upd_circuit == 1 && disabled.upd_kind == 3 && !disabled.upd_slip &&
            disabled.upd_frame == kFirst + 40 && bench.model.channel(1).slips == 0,
        "a disabled circuit counts no slip and reports its landing frame");
}

// The reader's count wraps at 589,824, 288 ms at E1.
void test_count_wrap() {
  Bench bench;
  const uint64_t cycles = 22000000;
  uint64_t bits = 0;
  uint16_t before = 0;
  bench.idle.link_down = true;
  RecoveryModel& model = bench.model;
  for (uint64_t t = 0; t < cycles; ++t) {
    const uint16_t clock = model.step(bench.idle).tclk;
    bits += (before & 1) && !(clock & 1);
    before = clock;
  }
  const uint32_t rcount = model.channel(0).rcount;
  check(bits > kModulus && rcount == bits % kModulus,
        "rcount wraps at 589,824: " + std::to_string(rcount) + " after " + std::to_string(bits) + " bits");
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
  test_input_stages();
  test_reset_ds1();
  test_nco_rate();
  test_mode_in_hunt();
  test_mode_while_locked();
  test_mode_queue();
  test_tracker();
  test_missing_limits();
  test_window();
  test_hunt();
  test_switch_in_hunt();
  test_keep_before_switch();
  test_early_frame();
  test_window_opening();
  test_landing();
  test_count_wrap();
  test_write_port();
  test_sinks();
  std::printf("%s: %d failed\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
