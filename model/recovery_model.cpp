#include "recovery_model.h"

#include <cstdlib>
#include <vector>

namespace downpour {
namespace {

// CONSTANTS
constexpr unsigned kCircuits = 16;
constexpr uint32_t kBufferBits = 73728;
constexpr uint32_t kCountModulus = 8 * kBufferBits;   // M, so a count also fixes the bit address
constexpr uint64_t kMaskInstant = (uint64_t(1) << 56) - 1;
constexpr uint64_t kMaskPeriod = (uint64_t(1) << 38) - 1;
constexpr uint32_t kNominal[2] = {117281240u, 88419060u};
constexpr int32_t kTarget[2] = {6144, 4632};
constexpr uint32_t kAnchorOffset = 89063;   // nine and a half frames
constexpr uint32_t kFrameTicks = 9375;
constexpr int32_t kSpacingTolerance = 64;
constexpr uint8_t kAnchorRun = 4;
constexpr int32_t kSwitchMemory = 32;       // frames either side of S in which an anchor keeps it
constexpr uint32_t kWindowLead = 10;        // frames before S at which the window opens
constexpr uint32_t kFirstLanding = 16;
constexpr uint64_t kPassLength = 16;
constexpr uint64_t kPassLatency = 12;
constexpr uint32_t kLandingGuard = 18;
constexpr unsigned kInputStages = 3;

enum Kind : uint8_t { kFilter = 0, kRecenter = 1, kHold = 2, kDisabled = 3 };
enum Code : uint8_t { kTracked = 0, kWindow = 1, kClosed = 2, kOutlier = 3, kEarly = 4, kStale = 5, kAnchor = 6 };

uint32_t modulo_count(int64_t value) {
  const int64_t reduced = value % int64_t(kCountModulus);
  return uint32_t(reduced < 0 ? reduced + kCountModulus : reduced);
}

int32_t signed_count(int64_t difference) {   // in [-M/2, M/2)
  const uint32_t reduced = modulo_count(difference);
  return reduced >= kCountModulus / 2 ? int32_t(reduced) - int32_t(kCountModulus) : int32_t(reduced);
}

int64_t clamp(int64_t value, int64_t low, int64_t high) {
  return value < low ? low : value > high ? high : value;
}

int32_t shift_right(int32_t value, unsigned count) {   // arithmetic, toward minus infinity
  return value >= 0 ? value >> count : ~(~value >> count);
}

struct Loop {
  int32_t integral = 0;
  uint32_t base = 0;
  bool gear = false;
  uint16_t steady = 0;
  bool recenter = true, ais = true, clear = false;
  uint16_t slips = 0;
};

struct Result {
  bool valid = false;
  uint64_t effect = 0;
  uint8_t circuit = 0, kind = 0;
  uint32_t frame = 0, freq = 0;
  int32_t error = 0;
  bool slip = false;
  Loop loop;
};

struct Request {
  bool valid = false, hold = false;
  uint32_t frame = 0;
  uint32_t written[kCircuits] = {};
};

struct Tracker {
  bool locked = false;
  uint64_t instant = 0;
  uint64_t period = uint64_t(9375) << 24;
  uint32_t index = 0, first = 0;
  int32_t offset = 0;
  uint32_t history[32] = {};
  uint8_t age = 0, missing = 0, outliers = 0;
  bool window = false, known = false;
  uint32_t switch_frame = 0;
  uint8_t steady = 0;
  int32_t sum = 0;
  uint32_t last = 0;
  int32_t last_r = 0;
  uint8_t run = 0;                       // steady arrivals in hunt
  uint32_t last_t = 0;
  uint32_t strobe_tick = 0;              // tL

  bool near_switch(uint32_t n) const { return known && int32_t(n - (switch_frame - kWindowLead)) >= 0; }
};

}  // namespace

struct RecoveryModel::State {
  ModelOptions options;
  uint64_t cycle = 0;
  RecoveryOutputs out;
  RecoveryCounters counters;
  RecoveryInputs stages[kInputStages];   // reset: no valid input, every circuit E1 and enabled
  uint16_t last_mode = 0, last_enable = 0xFFFF;   // as they left the stages in the cycle before

  // NCO and reader
  uint32_t lo[kCircuits] = {}, hi[kCircuits] = {}, carry[kCircuits] = {};
  uint32_t freq[kCircuits];
  uint32_t rcount[kCircuits] = {};
  uint16_t tdata = 0xFFFF, tclk = 0;

  // writer and buffer
  std::vector<uint8_t> buffer;
  uint32_t written[kCircuits] = {};

  // loops and read-count history
  Loop loop[kCircuits];
  uint32_t sampled[kCircuits][32] = {};
  bool latch_pending = false;
  uint64_t latch_cycle = 0;
  uint32_t latch_frame = 0;

  // filter engine
  bool issuing = false;
  uint64_t pass_start = 0;
  Request pass;
  Request waiting;
  bool hold_next = false;
  Result pipeline[kPassLength];

  Tracker tracker;

  State() : buffer(size_t(kCircuits) * kBufferBits, 0) {
    for (unsigned c = 0; c < kCircuits; ++c) freq[c] = kNominal[0];
    out.tdata = tdata;
  }

  void advance(const RecoveryInputs& in);
  void schedule(const RecoveryInputs& in);
  bool may_start(const Request& request, uint32_t tick) const;
  void start(const Request& request);
  Result run_pass(unsigned circuit, const RecoveryInputs& in);
  void run_nco();
  void write(const RecoveryInputs& in);
  void track(const RecoveryInputs& in, RecoveryOutputs& next);
  void hunt(const RecoveryInputs& in, Tracker& after, RecoveryOutputs& next);
  void follow(const RecoveryInputs& in, Tracker& after, RecoveryOutputs& next);
  void apply(RecoveryOutputs& next);
};

RecoveryModel::RecoveryModel() : RecoveryModel(ModelOptions()) {}

RecoveryModel::RecoveryModel(const ModelOptions& options) : state_(new State) {
  state_->options = options;
}

RecoveryModel::~RecoveryModel() = default;

RecoveryOutputs RecoveryModel::step(const RecoveryInputs& in) {
  State& s = *state_;
  RecoveryOutputs during = s.out;

  // INPUT STAGES
  const RecoveryInputs leaving = s.stages[kInputStages - 1];
  for (unsigned k = kInputStages - 1; k > 0; --k) s.stages[k] = s.stages[k - 1];
  s.stages[0] = in;

  s.advance(leaving);
  return during;
}

uint64_t RecoveryModel::cycle() const { return state_->cycle; }

RecoveryCounters RecoveryModel::counters() const { return state_->counters; }

ChannelState RecoveryModel::channel(unsigned circuit) const {
  const State& s = *state_;
  const Loop& loop = s.loop[circuit % kCircuits];
  ChannelState channel;
  channel.integral = loop.integral;
  channel.freq = s.freq[circuit % kCircuits];
  channel.base = loop.base;
  channel.gear = loop.gear;
  channel.recenter = loop.recenter;
  channel.ais = loop.ais;
  channel.clear = loop.clear;
  channel.steady = loop.steady;
  channel.slips = loop.slips;
  channel.written = s.written[circuit % kCircuits];
  channel.rcount = s.rcount[circuit % kCircuits];
  return channel;
}

// Every block reads the registers of cycle t and the inputs that leave the third
// input stage in cycle t, and the order below only keeps a later block from
// seeing an earlier block's writes.
void RecoveryModel::State::advance(const RecoveryInputs& in) {
  RecoveryOutputs next;

  // Request the reset hold pass in cycle 3, the first cycle in which the host's
  // mode and enable leave the stages.
  if (cycle == kInputStages) hold_next = true;

  // In hunt no landing pass takes up a change of mode or enable, so a hold pass
  // must give the circuit its own F_nom before the anchor.
  const bool changed = in.mode != last_mode || in.enable != last_enable;
  if (changed && !tracker.locked && !options.old_hold) hold_next = true;
  last_mode = in.mode;
  last_enable = in.enable;
  if (in.land_valid || hold_next || waiting.valid || issuing) schedule(in);

  // READ-COUNT LATCH
  if (latch_pending) {
    uint64_t circuit = cycle - latch_cycle - 1;
    if (circuit < kCircuits) {
      sampled[circuit][latch_frame % 32] = (rcount[circuit] << 8) | (hi[circuit] >> 8);
      if (circuit == kCircuits - 1) latch_pending = false;
    }
  }

  run_nco();
  write(in);
  track(in, next);
  apply(next);

  ++cycle;
  next.tick = uint32_t(cycle);
  next.tclk = tclk;
  next.tdata = tdata;
  next.locked = tracker.locked;
  out = next;
}

// A hold request replaces a waiting landing, and a landing that finds another
// request waiting is dropped.
void RecoveryModel::State::schedule(const RecoveryInputs& in) {
  const uint32_t tick = uint32_t(cycle);

  // PASS REQUESTS
  Request landing;
  if (in.land_valid) {
    const Tracker& t = tracker;
    const int32_t behind = int32_t(t.index - in.land_frame);
    if (t.locked && int32_t(in.land_frame - t.first) >= 0 && behind >= 1 && behind <= 32) {
      landing.valid = true;
      landing.frame = in.land_frame;
      for (unsigned c = 0; c < kCircuits; ++c) landing.written[c] = written[c];
    } else {
      ++counters.landings_ignored;
    }
  }
  Request hold;
  hold.valid = hold_next;
  hold.hold = true;
  hold_next = false;

  // PASS START
  if (issuing && cycle >= pass_start + kPassLength) issuing = false;
  if (waiting.valid && !issuing && may_start(waiting, tick)) {
    start(waiting);
    waiting.valid = false;
  }
  const Request* fresh = hold.valid ? &hold : landing.valid ? &landing : nullptr;
  if (fresh) {
    if (!waiting.valid || fresh->hold) waiting = *fresh;
    else ++counters.landings_dropped;
    if (hold.valid && landing.valid) ++counters.landings_dropped;
  }
  if (waiting.valid && !issuing && may_start(waiting, tick)) {
    start(waiting);
    waiting.valid = false;
  }

  // PASS ISSUE
  if (issuing) {
    const unsigned circuit = unsigned(cycle - pass_start);
    const Result result = run_pass(circuit, in);
    pipeline[result.effect % kPassLength] = result;
  }
}

bool RecoveryModel::State::may_start(const Request& request, uint32_t tick) const {
  if (request.hold) return true;
  if (request.frame != tracker.index - 1) return true;
  return int32_t(tick - tracker.strobe_tick) >= int32_t(kLandingGuard);
}

void RecoveryModel::State::start(const Request& request) {
  issuing = true;
  pass_start = cycle;
  pass = request;
}

Result RecoveryModel::State::run_pass(unsigned c, const RecoveryInputs& in) {
  Result result;
  result.valid = true;
  result.effect = cycle + kPassLatency;
  result.circuit = uint8_t(c);
  Loop loop_state = loop[c];
  const unsigned mode = (in.mode >> c) & 1;
  const bool enabled = (in.enable >> c) & 1;
  const uint32_t nominal = kNominal[mode];
  uint32_t f = freq[c];

  auto disable = [&]() {
    f = nominal;
    loop_state.integral = 0;
    loop_state.gear = false;
    loop_state.steady = 0;
    loop_state.recenter = loop_state.ais = true;
    loop_state.clear = false;
    result.kind = kDisabled;
  };

  if (pass.hold) {
    if (!enabled) {
      disable();
    } else {
      f = nominal + uint32_t(shift_right(loop_state.integral, 16));
      loop_state.ais = loop_state.recenter = true;
      loop_state.clear = false;
      result.kind = kHold;
    }
  } else {
    result.frame = pass.frame;
    const uint32_t w = pass.written[c];
    const uint32_t r = sampled[c][pass.frame % 32];
    const int32_t fill = signed_count(int64_t(w) - (r >> 8) - loop_state.base);
    const int32_t e = int32_t(int64_t(fill) * 256 - int64_t(r & 0xFF) - int64_t(kTarget[mode]) * 256);
    const int32_t live = signed_count(int64_t(w) - rcount[c] - loop_state.base);
    result.error = e;
    result.slip = enabled && !loop_state.recenter && (live < 0 || live > int32_t(kBufferBits));

    if (!enabled) {
      disable();
    } else if (loop_state.recenter || result.slip) {
      loop_state.base = modulo_count(int64_t(loop_state.base) + shift_right(e, 8));
      f = nominal + uint32_t(shift_right(loop_state.integral, 16));
      loop_state.steady = 0;
      loop_state.recenter = false;
      loop_state.ais = loop_state.clear = true;
      result.kind = kRecenter;
    } else {
      const int32_t ec = int32_t(clamp(e, -(int64_t(1) << 23), (int64_t(1) << 23) - 1));
      const int64_t step = loop_state.gear ? int64_t(ec) : int64_t(ec) * 16;
      loop_state.integral = int32_t(clamp(int64_t(loop_state.integral) + step, INT32_MIN, INT32_MAX));
      const int32_t proportional = int32_t(clamp(loop_state.gear ? shift_right(ec, 2) : ec, -32768, 32767));
      f = nominal + uint32_t(shift_right(loop_state.integral, 16)) + uint32_t(proportional);
      const int32_t magnitude = ec < 0 ? -ec : ec;
      if (!loop_state.gear) {
        loop_state.steady = magnitude < 128 ? uint16_t(loop_state.steady + 1) : 0;
        if (loop_state.steady == 256) {
          loop_state.gear = true;
          loop_state.steady = 0;
        }
      } else if (magnitude >= (1 << 14)) {
        loop_state.gear = false;
      }
      if (loop_state.clear) loop_state.ais = loop_state.clear = false;
      result.kind = kFilter;
    }
    if (result.slip) ++loop_state.slips;
  }

  result.freq = f;
  result.loop = loop_state;
  return result;
}

void RecoveryModel::State::run_nco() {
  uint32_t wrap[kCircuits];
  for (unsigned c = 0; c < kCircuits; ++c) {
    const uint32_t low = lo[c] + (freq[c] & 0xFFFF);
    const uint32_t high = hi[c] + (freq[c] >> 16) + carry[c];
    lo[c] = low & 0xFFFF;
    carry[c] = low >> 16;
    hi[c] = high & 0xFFFF;
    wrap[c] = high >> 16;
  }
  uint32_t wraps = 0, clocks = 0;
  for (unsigned c = 0; c < kCircuits; ++c) {
    wraps |= wrap[c] << c;
    clocks |= (hi[c] >> 15) << c;
  }
  tclk = uint16_t(clocks);

  uint32_t data = tdata;
  while (wraps) {
    const unsigned c = unsigned(__builtin_ctz(wraps));
    wraps &= wraps - 1;
    const uint32_t address = (rcount[c] + loop[c].base) % kBufferBits;
    const uint32_t bit = loop[c].ais || buffer[size_t(c) * kBufferBits + address];
    data = (data & ~(1u << c)) | (bit << c);
    rcount[c] = rcount[c] + 1 == kCountModulus ? 0 : rcount[c] + 1;
  }
  tdata = uint16_t(data);
}

void RecoveryModel::State::write(const RecoveryInputs& in) {
  if (!in.wr_valid) return;
  const unsigned c = in.wr_circuit & 15;
  const unsigned count = in.wr_count & 15;
  if (count == 0 || count > 8) {
    ++counters.bad_writes;
    return;
  }
  uint8_t* bits = &buffer[size_t(c) * kBufferBits];
  uint32_t address = written[c] % kBufferBits;
  for (unsigned k = 0; k < count; ++k) {
    bits[address] = (in.wr_data >> (7 - k)) & 1;
    address = address + 1 == kBufferBits ? 0 : address + 1;
  }
  written[c] = modulo_count(int64_t(written[c]) + count);
}

void RecoveryModel::State::track(const RecoveryInputs& in, RecoveryOutputs& next) {
  const uint32_t tick = uint32_t(cycle);
  if (!in.frame_valid && !in.switch_valid && !in.link_down &&
      (!tracker.locked || int32_t(tick - uint32_t(tracker.instant >> 24)) < 0))
    return;

  const Tracker& now = tracker;
  Tracker after = now;
  if (now.locked) follow(in, after, next);
  else hunt(in, after, next);

  // SWITCH
  // The frame of this cycle has already used the old S. A new S survives the
  // close or the anchor of that frame.
  if (in.switch_valid && (now.locked || !options.old_anchor) && int32_t(in.switch_frame - now.last) > 0 &&
      (!now.known || int32_t(in.switch_frame - now.switch_frame) > 0)) {
    after.known = true;
    after.switch_frame = in.switch_frame;
  }

  tracker = after;
  if (next.trk_valid) {
    next.trk_instant = tracker.instant;
    next.trk_period = tracker.period;
    next.trk_offset = tracker.offset;
  }
}

// While link_down is high no frame counts, so arrivals must be steady again
// after every gap in the link.
void RecoveryModel::State::hunt(const RecoveryInputs& in, Tracker& after, RecoveryOutputs& next) {
  const Tracker& now = tracker;
  if (in.link_down) {
    after.run = 0;
    return;
  }
  if (!in.frame_valid) return;

  const uint32_t n = in.frame_number;
  const uint32_t t = in.frame_stamp;
  const int32_t spacing = int32_t(t - now.last_t - kFrameTicks);
  const bool steady = n == now.last + 1 && spacing >= -kSpacingTolerance && spacing <= kSpacingTolerance;
  after.run = steady ? uint8_t((now.run + 1) & 7) : 0;
  after.last = n;
  after.last_t = t;
  if (after.run < kAnchorRun && !options.old_anchor) return;

  // ANCHOR
  after.instant = ((uint64_t(t) << 24) + 10 * now.period - (uint64_t(kAnchorOffset) << 24)) & kMaskInstant;
  after.index = n + 10;
  after.first = n + kFirstLanding;
  after.offset = int32_t(kAnchorOffset);
  after.age = after.missing = after.outliers = after.steady = after.run = 0;
  after.sum = 0;
  // A far end that restarts counts from a lower number, and an S kept from
  // the old count would block every later announcement.
  const int32_t from_switch = int32_t(n - now.switch_frame);
  const bool near = from_switch < kSwitchMemory && (from_switch > -kSwitchMemory || options.old_keep);
  after.known = now.known && near && !options.old_anchor;
  after.window = after.known && now.near_switch(n) && !options.old_opening;
  after.last_r = 0;
  after.locked = true;
  next.trk_valid = true;
  next.trk_frame = n;
  next.trk_code = kAnchor;
  next.trk_residual = 0;
}

void RecoveryModel::State::follow(const RecoveryInputs& in, Tracker& after, RecoveryOutputs& next) {
  const Tracker& now = tracker;
  const uint32_t tick = uint32_t(cycle);
  bool lost = in.link_down;

  // INSTANT
  const uint32_t due_tick = uint32_t(now.instant >> 24);
  uint64_t instant_step = 0;
  if (int32_t(tick - due_tick) >= 0) {
    after.history[now.index % 32] = due_tick;
    after.strobe_tick = tick;
    latch_pending = true;
    latch_cycle = cycle;
    latch_frame = now.index;
    instant_step = now.period;
    after.index = now.index + 1;
    if (in.frame_valid) {
      after.missing = 0;
    } else {
      after.missing = uint8_t((now.missing + 1) & 15);
      if (after.missing >= (now.window ? 11 : 5)) lost = true;
    }
  }

  // FRAME
  uint64_t instant_correction = 0;
  if (in.frame_valid) {
    const uint32_t n = in.frame_number;
    const uint32_t t = in.frame_stamp;
    after.missing = 0;
    if (now.age < 255) after.age = uint8_t(now.age + 1);
    next.trk_valid = true;
    next.trk_frame = n;
    next.trk_residual = 0;
    const bool opening = now.near_switch(n);
    const bool early = int32_t(n - now.index) >= 0;
    const bool stale = !early && (int32_t(now.index - n) > 32 || int32_t(n - now.first) < 0);
    if (early || stale) {
      next.trk_code = early ? kEarly : kStale;
      ++(early ? counters.early : counters.stale);

      // The 15 frames after an anchor are stale, so they must open the window
      // too, or a latency rise at a switch among them runs out of instants.
      if (opening && !options.old_opening) after.window = true;
    } else {
      // The instant of n as the timeline now places it, so a correction reaches
      // the next residual and not one ten frames later.
      const uint64_t placed = (now.instant - uint64_t(now.index - n) * now.period) & kMaskInstant;
      const uint32_t recorded = options.old_residual ? now.history[n % 32] : uint32_t(placed >> 24);
      const int32_t r = int32_t(t - recorded - uint32_t(now.offset));
      next.trk_residual = r;
      if (now.window || opening) {
        const int32_t since = int32_t(n - now.switch_frame);
        after.window = true;
        next.trk_code = kWindow;
        if (options.old_window) {
          if (since >= 10) {
            after.offset = int32_t(uint32_t(now.offset) + uint32_t(r));
            after.window = after.known = false;
            after.steady = 0;
            after.sum = 0;
            next.trk_code = kClosed;
          }
        } else {
          const int64_t jump = int64_t(r) - int64_t(now.last_r);
          const bool steady = n == now.last + 1 && jump <= 8 && jump >= -8;
          uint8_t run = steady ? uint8_t(now.steady + 1) : 0;
          int32_t sum = steady ? int32_t(uint32_t(now.sum) + uint32_t(r)) : 0;
          if (run == 8 && since >= 32) {
            after.offset = int32_t(uint32_t(now.offset) + uint32_t(shift_right(sum, 3)));
            after.window = after.known = false;
            run = 0;
            sum = 0;
            next.trk_code = kClosed;
          } else if (run == 8) {
            run = 0;
            sum = 0;
          }
          after.steady = run;
          after.sum = sum;
          if (next.trk_code == kWindow && since >= 256) lost = true;
        }
      } else if (r > 256 || r < -256) {
        ++counters.outliers;
        after.outliers = uint8_t((now.outliers + 1) & 31);
        if (after.outliers == 16) lost = true;
        next.trk_code = kOutlier;
      } else {
        after.outliers = 0;
        const bool fast = now.age < 64;
        const unsigned a = fast ? 3 : 6, b = fast ? 7 : 13;
        instant_correction = uint64_t(int64_t(r) * (int64_t(1) << (24 - a)));
        after.period = (now.period + uint64_t(int64_t(r) * (int64_t(1) << (24 - b)))) & kMaskPeriod;
        next.trk_code = kTracked;
      }
      after.last = n;
      after.last_r = r;
    }
  }
  after.instant = (now.instant + instant_step + instant_correction) & kMaskInstant;

  // LOSS OF FRAME
  if (lost) {
    after.locked = false;
    next.lof = true;
    hold_next = true;
    ++counters.lof;
  }
}

void RecoveryModel::State::apply(RecoveryOutputs& next) {
  Result& result = pipeline[(cycle + 1) % kPassLength];
  if (!result.valid || result.effect != cycle + 1) return;
  const unsigned c = result.circuit;
  loop[c] = result.loop;
  freq[c] = result.freq;
  next.upd_valid = true;
  next.upd_circuit = result.circuit;
  next.upd_frame = result.frame;
  next.upd_kind = result.kind;
  next.upd_error = result.error;
  next.upd_integral = result.loop.integral;
  next.upd_freq = result.freq;
  next.upd_base = result.loop.base;
  next.upd_gear = result.loop.gear;
  next.upd_ais = result.loop.ais;
  next.upd_slip = result.slip;
  result.valid = false;
}

}  // namespace downpour
