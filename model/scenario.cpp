#include "scenario.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <deque>
#include <stdexcept>
#include <thread>

namespace downpour {
namespace {

// CONSTANTS
constexpr unsigned kCircuits = 16;
constexpr double kCoreHz = 75e6;
constexpr double kFrameSeconds = 125e-6;
constexpr double kLinkBytesPerSecond = 100e6;
constexpr uint32_t kPayload[8] = {7808, 6248, 4684, 3904, 3124, 2340, 1560, 780};
constexpr double kLineRate[2] = {2.048e6, 1.544e6};
constexpr unsigned kNom[2] = {256, 193};
constexpr uint64_t kDecodeCycles = 8;       // start column to frame_valid
constexpr uint64_t kWriteDelay = 4;         // end column to the first container write
constexpr uint64_t kBufferBits = 73728;
constexpr uint64_t kSourceRing = uint64_t(1) << 21;
constexpr uint64_t kWrittenRing = uint64_t(1) << 20;
constexpr unsigned kTrajectoryStep = 64;    // source bits between phase samples
constexpr uint32_t kNotSeen = 0xFFFFFFFF;
constexpr unsigned kPattern = 64;
constexpr uint64_t kNotReached = ~uint64_t(0);
constexpr double kRestartSpan = 2e-3;       // far restart to the demapper's restart pulse, with margin
constexpr double kChangeSpan = 2e-3;        // end of a mode change to the first data bit, with margin

uint64_t to_cycle(double seconds) { return uint64_t(std::ceil(seconds * kCoreHz)); }
double to_seconds(uint64_t cycle) { return double(cycle) / kCoreHz; }

struct Source {
  SourceConfig config;
  double nominal = 0;
  double ppm = 0, direction = 1;
  double phase = 0;
  uint32_t lfsr = 1;
  int64_t taken = 0;
  std::vector<uint8_t> ring;
  std::vector<double> phases;               // phase at every far frame tick

  uint8_t next_bit() {
    const uint32_t bit = ((lfsr >> 22) ^ (lfsr >> 17)) & 1;
    lfsr = ((lfsr << 1) | bit) & 0x7FFFFF;
    return uint8_t(bit);
  }

  // Advances the line phase by `seconds` with the offset moving linearly between its bounds.
  void run(double seconds) {
    const double start_ppm = ppm;
    if (config.drift != 0) {
      ppm += direction * std::fabs(config.drift) * seconds;
      if (ppm > config.drift_high) { ppm = 2 * config.drift_high - ppm; direction = -direction; }
      if (ppm < config.drift_low) { ppm = 2 * config.drift_low - ppm; direction = -direction; }
    }
    phase += nominal * (1 + 0.5e-6 * (start_ppm + ppm)) * seconds;
  }
};

struct Frame {
  uint32_t number = 0;
  uint16_t ds1 = 0;                         // modes of the far lines in this window
  uint64_t valid_cycle = 0, write_cycle = 0, stamp_cycle = 0;
  bool announce = false;
  uint32_t switch_number = 0;
  int64_t first[kCircuits] = {};
  uint16_t count[kCircuits] = {};
  uint8_t run[kCircuits] = {};
};

struct Write {
  bool land = false, fill = false;
  uint8_t circuit = 0, data = 0, count = 0;
  uint32_t frame = 0;
  int64_t source = 0;
};

struct Segment {
  uint64_t start;   // written index
  int64_t delta;    // source index minus written index
  bool fill;
};

struct HostWrite {
  uint64_t cycle;
  uint8_t circuit;
  enum { kDisable, kMode, kEnable } step;
  bool ds1;
};

struct LineChange { int64_t frame; uint8_t circuit; bool ds1; };

struct Demap {
  bool held = false;
  uint8_t run = 0;
  uint32_t last = 0;
  int64_t next_source = 0;
};

enum Disruption { kJump, kRealign, kStaleStart, kCounterSlip, kStrayAis };
constexpr const char* kDisruptionName[] = {"discontinuity", "realignment", "stale start", "slip count", "AIS"};

struct Event {
  uint64_t cycle;
  Disruption kind;
  int64_t size;
  uint64_t served = 0;                      // data bits since service started
};

struct Sink {
  // line
  bool pending = false, pending_ais = true;
  uint64_t pending_start = 0;
  bool ais = true, loop_ais = true;
  // alignment against the written stream
  bool in_service = false, aligned = false, lost_alignment = false;
  std::vector<uint8_t> collected;
  uint64_t collected_start = 0;
  uint64_t position = 0, expected = 0;
  size_t segment = 0;
  uint64_t recent = 0;                      // mismatch history of the last 64 bits
  // results
  uint64_t data_bits = 0, service_bits = 0, exact_errors = 0, bit_errors = 0, fill_bits = 0, fill_errors = 0;
  uint64_t unaligned = 0, stale_bits = 0, slips_counted = 0;
  std::vector<Event> events;
  std::vector<uint64_t> service_start, service_end;
  std::vector<uint32_t> trajectory;
  std::vector<std::pair<uint32_t, int32_t>> errors;   // landing frame and e of filter passes
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

}  // namespace

struct Scenario::State {
  ScenarioConfig config;
  uint16_t mode = 0, enable = 0xFFFF;       // host registers
  std::vector<HostWrite> host_writes;
  size_t host_position = 0;
  std::vector<LineChange> line_changes;
  uint64_t cycle = 0, last_cycle = 0;
  uint64_t end_cycle = 0;
  bool started = false;
  double far_period = 0;

  Source sources[kCircuits];
  int64_t far_index = 0;                    // next far frame to build
  uint64_t next_far_cycle = 0;
  double link_free = 0;
  std::vector<int64_t> switch_index;        // far frame of each step
  std::vector<std::pair<int64_t, int64_t>> lost_index;
  std::vector<std::pair<uint64_t, uint64_t>> outage_cycles;
  size_t outage_position = 0;
  std::vector<int64_t> restart_index;       // far frame each restart silences
  std::vector<int64_t> abandoned_at;        // restart frame that abandons each step, or -1
  std::vector<std::pair<uint64_t, uint64_t>> loss_cycles;   // outages and restarts, for the bars

  // demapper restart watch
  uint32_t expected = 0, candidate = 0;
  bool expecting = false, candidate_held = false;
  uint64_t restart_pulse = kNotReached;
  std::vector<uint64_t> restart_pulses;

  std::deque<Frame> frames;
  size_t valid_position = 0;
  std::deque<Write> writes;
  Demap demap[kCircuits];

  std::vector<uint8_t> written_ring[kCircuits];
  uint64_t written_total[kCircuits] = {};
  std::vector<Segment> segments[kCircuits];

  Sink sinks[kCircuits];
  uint16_t last_tclk = 0;

  // events
  uint64_t frames_built = 0, frames_sent = 0, frames_lost = 0, frames_dropped = 0, frames_silent = 0;
  uint64_t fills = 0, fill_mismatches = 0, container_errors = 0, count_errors = 0;
  std::vector<uint64_t> lof_cycles;
  std::vector<std::pair<uint64_t, uint32_t>> anchors;   // cycle and frame
  std::vector<int64_t> anchor_residual;     // largest |r| of a tracked or outlying frame after each anchor
  std::vector<uint64_t> step_cycles;        // stamp of the switch frame on the link
  std::vector<uint32_t> lost_numbers;       // frame numbers of losses
  std::vector<std::string> problems;
  int64_t integral_peak[kCircuits] = {};    // largest |I| since the circuit's last mode change
  uint64_t change_cycle[kCircuits] = {};

  explicit State(const ScenarioConfig& c);
  double far_tick(int64_t index) const { return config.far_phase + double(index) * far_period; }
  uint8_t profile_of(int64_t index) const;
  uint32_t number_of(int64_t index) const;
  bool silent(int64_t index) const;
  bool near_change(unsigned c, uint64_t at) const;
  void watch(uint32_t number, uint64_t now);
  bool lost(int64_t index) const;
  bool link_down_during(double start, double end) const;
  void build_far_frame();
  void demap_frame(const Frame& frame);
  void issue(const Write& write, RecoveryInputs& in);
  void on_bit(unsigned c, bool bit, bool ais, uint64_t start);
  bool align(unsigned c);
  bool near_outage(uint64_t at, double before, double after) const;
  double source_time(unsigned c, int64_t index) const;
};

Scenario::State::State(const ScenarioConfig& c) : config(c) {
  if (config.duration <= 0 || config.duration > 50)
    throw std::invalid_argument("scenario duration must be above 0 and at most 50 s");
  far_period = kFrameSeconds / (1 + config.far_ppm * 1e-6);
  end_cycle = to_cycle(config.duration);
  for (unsigned i = 0; i < kCircuits; ++i) {
    Source& s = sources[i];
    s.config = config.sources[i];
    if (s.config.seed == 0 || s.config.seed > 0x7FFFFF) throw std::invalid_argument("source seed must be 1 to 2^23-1");
    s.nominal = kLineRate[s.config.ds1];
    s.ppm = s.config.ppm;
    s.direction = s.config.drift < 0 ? -1 : 1;
    s.lfsr = s.config.seed;
    s.phase = 0.37 + 0.05 * i;
    s.ring.assign(kSourceRing, 0);
    s.phases.push_back(s.phase);
    if (s.config.ds1 && !config.host_reset) mode |= uint16_t(1u << i);
    written_ring[i].assign(kWrittenRing, 0);
    Sink& sink = sinks[i];
    const double bits = config.duration * kLineRate[0] * 1.001 + 1e5;
    sink.trajectory.assign(size_t(bits / kTrajectoryStep) + 1, kNotSeen);
  }
  for (const ProfileStep& step : config.steps) {
    if (step.profile > 7) throw std::invalid_argument("profile must be 0 to 7");
    switch_index.push_back(int64_t(std::ceil((step.time - config.far_phase) / far_period)));
  }
  if (!std::is_sorted(switch_index.begin(), switch_index.end()))
    throw std::invalid_argument("profile steps must be in time order");
  for (const FrameLoss& loss : config.losses) {
    int64_t first = int64_t(std::ceil((loss.time - config.far_phase) / far_period));
    lost_index.push_back({first, first + loss.count});
  }
  for (const Interval& outage : config.outages) outage_cycles.push_back({to_cycle(outage.start), to_cycle(outage.end)});
  std::sort(outage_cycles.begin(), outage_cycles.end());
  loss_cycles = outage_cycles;
  for (const FarRestart& restart : config.restarts) {
    restart_index.push_back(int64_t(std::ceil((restart.time - config.far_phase) / far_period)));
    loss_cycles.push_back({to_cycle(restart.time), to_cycle(restart.time + kRestartSpan)});
  }
  if (!std::is_sorted(restart_index.begin(), restart_index.end()))
    throw std::invalid_argument("far restarts must be in time order");
  std::sort(loss_cycles.begin(), loss_cycles.end());
  for (int64_t j : switch_index) {
    abandoned_at.push_back(-1);
    for (int64_t r : restart_index)
      if (r > j - 16 && r <= j) abandoned_at.back() = r;
  }
  step_cycles.assign(config.steps.size(), kNotReached);
  for (const auto& range : lost_index) lost_numbers.push_back(number_of(range.first));
  enable = config.enable;

  // HOST AND LINE MODE CHANGES
  if (!config.mode_changes.empty() && config.host_spacing <= 0)
    throw std::invalid_argument("host spacing must be above 0");
  uint16_t line_mode = 0;
  for (unsigned i = 0; i < kCircuits; ++i) line_mode |= uint16_t(config.sources[i].ds1 << i);
  for (const ModeChange& change : config.mode_changes) {
    if (change.circuit >= kCircuits || change.time < 0) throw std::invalid_argument("mode change needs a circuit 0 to 15 and a time");
    const uint8_t c = change.circuit;
    if (change.enabled) {
      const uint64_t at = to_cycle(change.time);
      if (config.mode_hold > 0) host_writes.push_back({at, c, HostWrite::kDisable, change.ds1});
      host_writes.push_back({at, c, HostWrite::kMode, change.ds1});
      if (config.mode_hold > 0) host_writes.push_back({to_cycle(change.time + config.mode_hold), c, HostWrite::kEnable, change.ds1});
    } else {
      for (auto step : {HostWrite::kDisable, HostWrite::kMode, HostWrite::kEnable})
        host_writes.push_back({to_cycle(change.time + int(step) * config.host_spacing), c, step, change.ds1});
    }
    if (((line_mode >> c) & 1) != change.ds1) {
      line_changes.push_back({int64_t(std::ceil((change.time - config.far_phase) / far_period)), c, change.ds1});
      line_mode ^= uint16_t(1u << c);
    }
    change_cycle[c] = to_cycle(change.time);
  }
  std::stable_sort(host_writes.begin(), host_writes.end(),
                   [](const HostWrite& a, const HostWrite& b) { return a.cycle < b.cycle; });
  next_far_cycle = to_cycle(far_tick(1));
}

uint8_t Scenario::State::profile_of(int64_t index) const {
  uint8_t profile = config.initial_profile;
  for (size_t s = 0; s < switch_index.size(); ++s)
    if (index >= switch_index[s] && abandoned_at[s] < 0) profile = config.steps[s].profile;
  return profile;
}

// The frame a restart silences keeps the old count, and nothing reads its number.
uint32_t Scenario::State::number_of(int64_t index) const {
  uint32_t number = config.first_frame + uint32_t(index);
  for (size_t k = 0; k < restart_index.size(); ++k)
    if (index > restart_index[k]) number = config.restarts[k].first_frame + uint32_t(index - restart_index[k] - 1);
  return number;
}

// The demapper raises link_down for one cycle when a header more than 32 off the
// expected number is followed by one that continues the new count.
void Scenario::State::watch(uint32_t number, uint64_t now) {
  const int32_t off = int32_t(number - expected);
  if (!expecting || (off >= -32 && off <= 32)) {
    expected = number + 1;
    expecting = true;
    candidate_held = false;
  } else if (candidate_held && number == candidate + 1) {
    expected = number + 1;
    candidate_held = false;
    restart_pulse = now + 1;
    restart_pulses.push_back(restart_pulse);
  } else {
    candidate = number;
    candidate_held = true;
  }
}

bool Scenario::State::silent(int64_t index) const {
  return std::find(restart_index.begin(), restart_index.end(), index) != restart_index.end();
}

// A circuit sends AIS from its mode change until the re-center after it.
bool Scenario::State::near_change(unsigned c, uint64_t at) const {
  for (const ModeChange& change : config.mode_changes) {
    if (change.circuit != c) continue;
    const double length = change.enabled ? config.mode_hold : 2 * config.host_spacing;
    if (at >= to_cycle(change.time) && at <= to_cycle(change.time + length + kChangeSpan)) return true;
  }
  return false;
}

bool Scenario::State::lost(int64_t index) const {
  for (const auto& range : lost_index)
    if (index >= range.first && index < range.second) return true;
  return false;
}

bool Scenario::State::link_down_during(double start, double end) const {
  for (const Interval& outage : config.outages)
    if (start < outage.end && end > outage.start) return true;
  return false;
}

// The far end closes the container window of frame `far_index` at its next tick.
void Scenario::State::build_far_frame() {
  const int64_t j = far_index++;
  const double window = far_period;
  Frame frame;
  frame.number = number_of(j);
  for (const LineChange& change : line_changes) {
    if (change.frame != j) continue;
    Source& s = sources[change.circuit];
    s.config.ds1 = change.ds1;
    s.nominal = kLineRate[change.ds1];
  }
  for (unsigned c = 0; c < kCircuits; ++c) {
    Source& s = sources[c];
    frame.ds1 |= uint16_t(s.config.ds1 << c);
    const double before = s.phase;
    s.run(window);
    s.phases.push_back(s.phase);
    const int64_t count = int64_t(std::floor(s.phase)) - int64_t(std::floor(before));
    const unsigned nominal = kNom[s.config.ds1];
    if (count < int64_t(nominal) - 1 || count > int64_t(nominal) + 1) ++count_errors;
    frame.first[c] = s.taken;
    for (int64_t k = 0; k < count; ++k) s.ring[uint64_t(s.taken + k) % kSourceRing] = s.next_bit();
    s.taken += count;
    frame.count[c] = uint16_t(count);
    frame.run[c] = uint8_t(s.taken & 63);
  }
  next_far_cycle = to_cycle(far_tick(far_index + 1));
  ++frames_built;

  const uint8_t profile = profile_of(j);
  for (size_t s = 0; s < switch_index.size(); ++s) {
    if (j >= switch_index[s] - 16 && j < switch_index[s] && (abandoned_at[s] < 0 || j < abandoned_at[s])) {
      frame.announce = true;
      frame.switch_number = frame.number + uint32_t(switch_index[s] - j);
    }
  }
  if (silent(j)) {
    ++frames_silent;
    return;
  }
  if (lost(j)) {
    ++frames_lost;
    return;
  }

  // MODEM AND LINK
  const double ready = far_tick(j + 1) + kFrameSeconds + config.latency[profile];
  const double start = std::max(ready, link_free);
  const double occupied = (kPayload[profile] + 16) / kLinkBytesPerSecond;
  if (link_down_during(start, start + occupied)) {
    ++frames_dropped;
    return;
  }
  link_free = start + occupied;
  const uint32_t hash = (frame.number * 2654435761u) >> 16;
  frame.stamp_cycle = to_cycle(start) + hash % (config.stamp_jitter + 1);
  frame.valid_cycle = frame.stamp_cycle + kDecodeCycles;
  frame.write_cycle = to_cycle(start + (kPayload[profile] + 8) / kLinkBytesPerSecond) + kWriteDelay;
  for (size_t s = 0; s < switch_index.size(); ++s)
    if (j == switch_index[s] && abandoned_at[s] < 0) step_cycles[s] = frame.stamp_cycle;
  frames.push_back(frame);
  ++frames_sent;
}

// Fill bits first, then the container, one byte a cycle, circuits in order.
void Scenario::State::demap_frame(const Frame& frame) {
  for (unsigned c = 0; c < kCircuits; ++c) {
    Demap& d = demap[c];
    const unsigned nominal = kNom[(frame.ds1 >> c) & 1];
    const unsigned count = frame.count[c];
    int64_t fill = 0;
    if (d.held) {
      const int32_t gap = int32_t(frame.number - d.last - 1);
      if (gap == 0) {
        if (((d.run + count) & 63) != frame.run[c]) ++container_errors;
      } else if (gap >= 1 && gap <= 31 && config.fill_rule) {
        const int64_t residue = (int64_t(frame.run[c]) - count - d.run) & 63;
        const int64_t low = int64_t(gap) * (nominal - 1);
        fill = low + ((residue - low) & 63);
        if (fill != frame.first[c] - d.next_source) ++fill_mismatches;
        ++fills;
      }
    }
    int64_t source = d.next_source;
    for (int64_t left = fill; left > 0; left -= 8) {
      Write w;
      w.fill = true;
      w.circuit = uint8_t(c);
      w.count = uint8_t(std::min<int64_t>(left, 8));
      w.data = 0xFF;
      w.source = source;
      source += w.count;
      writes.push_back(w);
    }
    const Source& s = sources[c];
    for (unsigned done = 0; done < count; done += 8) {
      Write w;
      w.circuit = uint8_t(c);
      w.count = uint8_t(std::min(8u, count - done));
      w.source = frame.first[c] + done;
      for (unsigned k = 0; k < w.count; ++k)
        w.data |= uint8_t(s.ring[uint64_t(w.source + k) % kSourceRing] << (7 - k));
      writes.push_back(w);
    }
    d.held = true;
    d.run = frame.run[c];
    d.last = frame.number;
    d.next_source = frame.first[c] + count;
  }
  Write land;
  land.land = true;
  land.frame = frame.number;
  writes.push_back(land);
}

void Scenario::State::issue(const Write& w, RecoveryInputs& in) {
  if (w.land) {
    in.land_valid = true;
    in.land_frame = w.frame;
    return;
  }
  in.wr_valid = true;
  in.wr_circuit = w.circuit;
  in.wr_data = w.data;
  in.wr_count = w.count;
  const unsigned c = w.circuit;
  std::vector<Segment>& list = segments[c];
  const int64_t delta = w.source - int64_t(written_total[c]);
  if (list.empty() || list.back().delta != delta || list.back().fill != w.fill)
    list.push_back({written_total[c], delta, w.fill});
  for (unsigned k = 0; k < w.count; ++k)
    written_ring[c][(written_total[c] + k) % kWrittenRing] = (w.data >> (7 - k)) & 1;
  written_total[c] += w.count;
}

bool Scenario::State::near_outage(uint64_t at, double before, double after) const {
  for (const auto& outage : loss_cycles)
    if (at + to_cycle(before) >= outage.first && at <= outage.second + to_cycle(after)) return true;
  return false;
}

// Finds the newest 64 output bits in the buffer's span of the written stream,
// then checks the bits before them back to the start of service.
bool Scenario::State::align(unsigned c) {
  Sink& s = sinks[c];
  const uint64_t total = written_total[c];
  if (total < kPattern) return false;
  uint64_t pattern = 0;
  for (size_t k = s.collected.size() - kPattern; k < s.collected.size(); ++k) pattern = (pattern << 1) | s.collected[k];
  const uint64_t low = total > kBufferBits + 1024 ? total - kBufferBits - 1024 : kPattern - 1;
  const std::vector<uint8_t>& ring = written_ring[c];
  uint64_t window = 0, match = 0;
  unsigned matches = 0;
  for (uint64_t e = low - (kPattern - 1); e < total; ++e) {
    window = (window << 1) | ring[e % kWrittenRing];
    if (e >= low && window == pattern) {
      ++matches;
      match = e;
    }
  }
  if (matches != 1) return false;
  s.position = match + 1;
  const std::vector<Segment>& list = segments[c];
  size_t k = 0;
  while (k + 1 < list.size() && list[k + 1].start <= match) ++k;
  s.segment = k;

  const int64_t head = int64_t(s.position) - int64_t(s.collected.size());
  uint64_t stale = 0;
  for (size_t b = 0; b + kPattern < s.collected.size(); ++b) {
    const int64_t at = head + int64_t(b);
    if (at < 0 || uint64_t(at) + kWrittenRing <= total || ring[uint64_t(at) % kWrittenRing] != s.collected[b]) ++stale;
  }
  if (stale) {
    s.stale_bits += stale;
    s.events.push_back({s.collected_start, kStaleStart, int64_t(stale)});
  }
  if (s.lost_alignment) {
    const int64_t jump = int64_t(s.position) - int64_t(s.expected);
    if (jump != 0) s.events.push_back({s.collected_start, kRealign, jump});
    s.lost_alignment = false;
  }
  return true;
}

void Scenario::State::on_bit(unsigned c, bool bit, bool ais, uint64_t start) {
  Sink& s = sinks[c];
  if (ais) {
    if (s.in_service) {
      s.in_service = false;
      s.service_end.push_back(start);
      if (!near_outage(start, 0, 0) && !near_change(c, start)) s.events.push_back({start, kStrayAis, 0});
    }
    s.aligned = false;
    s.lost_alignment = false;
    s.collected.clear();
    return;
  }
  if (!s.in_service) {
    s.in_service = true;
    s.service_start.push_back(start);
    s.service_bits = 0;
  }
  ++s.data_bits;
  ++s.service_bits;
  if (!s.aligned) {
    if (s.collected.empty()) s.collected_start = start;
    s.collected.push_back(bit);
    if (s.lost_alignment) ++s.expected;
    if (s.collected.size() < kPattern) return;
    if (align(c)) {
      s.aligned = true;
      s.recent = 0;
      s.collected.clear();
    } else if (s.collected.size() > 16384) {
      ++s.unaligned;
      s.collected.clear();
    }
    return;
  }

  // EXACTNESS AND CONTINUITY
  const std::vector<Segment>& list = segments[c];
  while (s.segment + 1 < list.size() && list[s.segment + 1].start <= s.position) {
    if (list[s.segment + 1].delta != list[s.segment].delta)
      s.events.push_back({start, kJump, list[s.segment + 1].delta - list[s.segment].delta, s.service_bits - 1});
    ++s.segment;
  }
  const Segment& segment = list[s.segment];
  const bool expected_bit = written_ring[c][s.position % kWrittenRing];
  const bool mismatch = expected_bit != bit;
  s.recent = (s.recent << 1) | uint64_t(mismatch);
  if (mismatch) ++s.exact_errors;
  const int64_t index = int64_t(s.position) + segment.delta;
  const bool source_bit = sources[c].ring[uint64_t(index) % kSourceRing];
  if (segment.fill) {
    ++s.fill_bits;
    if (source_bit != bit) ++s.fill_errors;
  } else if (source_bit != bit) {
    ++s.bit_errors;
  }
  if (index % kTrajectoryStep == 0) {
    const uint64_t slot = uint64_t(index) / kTrajectoryStep;
    if (slot < s.trajectory.size() && s.trajectory[slot] == kNotSeen) s.trajectory[slot] = uint32_t(start);
  }
  ++s.position;
  if (__builtin_popcountll(s.recent) >= 8) {
    s.aligned = false;
    s.lost_alignment = true;
    s.expected = s.position;
    s.collected.clear();
  }
}

double Scenario::State::source_time(unsigned c, int64_t index) const {
  const std::vector<double>& phases = sources[c].phases;
  const double target = std::floor(phases[0]) + double(index) + 1;
  auto upper = std::upper_bound(phases.begin(), phases.end(), target);
  if (upper == phases.begin() || upper == phases.end()) return NAN;
  const size_t k = size_t(upper - phases.begin()) - 1;
  const double fraction = (target - phases[k]) / (phases[k + 1] - phases[k]);
  return far_tick(int64_t(k)) + fraction * far_period;
}

Scenario::Scenario(const ScenarioConfig& config) : state_(new State(config)) {}

Scenario::~Scenario() = default;

const ScenarioConfig& Scenario::config() const { return state_->config; }

bool Scenario::done() const { return state_->cycle >= state_->end_cycle; }

RecoveryInputs Scenario::next() {
  State& s = *state_;
  const uint64_t now = s.cycle++;
  s.last_cycle = now;
  while (s.host_position < s.host_writes.size() && s.host_writes[s.host_position].cycle <= now) {
    const HostWrite& write = s.host_writes[s.host_position++];
    const uint16_t bit = uint16_t(1u << write.circuit);
    if (write.step == HostWrite::kDisable) s.enable &= uint16_t(~bit);
    else if (write.step == HostWrite::kEnable) s.enable |= bit;
    else s.mode = write.ds1 ? s.mode | bit : s.mode & uint16_t(~bit);
  }
  RecoveryInputs in;
  in.mode = s.mode;
  in.enable = s.enable;

  while (now >= s.next_far_cycle) s.build_far_frame();

  while (s.outage_position < s.outage_cycles.size() && now >= s.outage_cycles[s.outage_position].second)
    ++s.outage_position;
  in.link_down = (s.outage_position < s.outage_cycles.size() && now >= s.outage_cycles[s.outage_position].first) ||
                 now == s.restart_pulse;

  if (s.valid_position < s.frames.size() && s.frames[s.valid_position].valid_cycle == now) {
    const Frame& frame = s.frames[s.valid_position++];
    in.frame_valid = true;
    in.frame_number = frame.number;
    in.frame_stamp = uint32_t(frame.stamp_cycle);
    if (frame.announce) {
      in.switch_valid = true;
      in.switch_frame = frame.switch_number;
    }
    if (!s.config.restarts.empty()) s.watch(frame.number, now);
  }

  while (!s.frames.empty() && s.frames.front().write_cycle == now) {
    s.demap_frame(s.frames.front());
    s.frames.pop_front();
    --s.valid_position;
  }

  if (!s.writes.empty()) {
    s.issue(s.writes.front(), in);
    s.writes.pop_front();
  }
  return in;
}

void Scenario::observe(const RecoveryOutputs& out) {
  State& s = *state_;
  const uint64_t now = s.last_cycle;
  if (out.lof) s.lof_cycles.push_back(now);
  if (out.trk_valid && out.trk_code == 6) {
    s.anchors.push_back({now, out.trk_frame});
    s.anchor_residual.push_back(0);
  }
  if (out.trk_valid && (out.trk_code == 0 || out.trk_code == 3) && !s.anchor_residual.empty())
    s.anchor_residual.back() = std::max(s.anchor_residual.back(), std::abs(int64_t(out.trk_residual)));

  // LINE SINKS
  uint16_t changed = out.tclk ^ s.last_tclk;
  s.last_tclk = out.tclk;
  while (changed) {
    const unsigned c = unsigned(__builtin_ctz(changed));
    changed &= uint16_t(changed - 1);
    Sink& sink = s.sinks[c];
    if (!((out.tclk >> c) & 1)) {
      sink.pending = true;
      sink.pending_start = now;
      sink.pending_ais = sink.ais;
    } else if (sink.pending) {
      sink.pending = false;
      s.on_bit(c, (out.tdata >> c) & 1, sink.pending_ais, sink.pending_start);
    }
  }

  // LOOP UPDATES
  if (out.upd_valid) {
    Sink& sink = s.sinks[out.upd_circuit & 15];
    if (out.upd_slip) {
      ++sink.slips_counted;
      if (!sink.loop_ais) sink.events.push_back({now, kCounterSlip, 0});
    }
    if (out.upd_kind == 0) sink.errors.push_back({out.upd_frame, out.upd_error});
    const unsigned c = out.upd_circuit & 15;
    const int64_t integral = out.upd_integral;
    if (now >= s.change_cycle[c]) s.integral_peak[c] = std::max(s.integral_peak[c], integral < 0 ? -integral : integral);
    sink.loop_ais = out.upd_ais;
    sink.ais = out.upd_ais;
  }
}

ScenarioReport Scenario::report() const { return report(nullptr); }

ScenarioReport Scenario::report(const Scenario* reference) const {
  const State& s = *state_;
  const ScenarioConfig& config = s.config;
  ScenarioReport report;
  std::string& text = report.text;
  bool pass = true;
  auto verdict = [&](bool ok) { pass = pass && ok; return ok ? "pass" : "FAIL"; };

  text += format("scenario %s: %.3f s, %llu cycles%s%s%s%s%s%s%s\n", config.name.c_str(), config.duration,
                 (unsigned long long)s.cycle, config.model.old_window ? ", old window rule" : "",
                 config.model.old_anchor ? ", old anchor rule" : "",
                 config.model.old_opening ? ", old opening rule" : "", config.model.old_hold ? ", old hold rule" : "",
                 config.model.old_keep ? ", old keep rule" : "",
                 config.model.old_residual ? ", old residual rule" : "",
                 config.fill_rule ? "" : ", fill rule off");
  if (s.cycle < s.end_cycle) {
    text += format("run incomplete: %llu of %llu cycles\n", (unsigned long long)s.cycle, (unsigned long long)s.end_cycle);
    pass = false;
  }

  // DISRUPTIONS BY WINDOW
  // An event belongs to start-up until the service limit after the first service,
  // to a link loss from its start until the service limit after its end, and to
  // service otherwise.
  const uint64_t limit = to_cycle(config.service_limit);
  auto window_of = [&](const Sink& sink, uint64_t at) -> int {
    if (sink.service_start.empty() || at < sink.service_start.front() + limit) return -1;
    for (size_t k = 0; k < s.loss_cycles.size(); ++k)
      if (at >= s.loss_cycles[k].first && at < s.loss_cycles[k].second + limit) return int(k);
    return -2;
  };

  // PER CIRCUIT
  std::vector<std::vector<double>> settle(kCircuits);
  auto judged = [&](unsigned c) { return (config.judged >> c) & 1; };
  for (const ModeChange& change : config.mode_changes) {
    const char* mode = change.ds1 ? "DS1" : "E1";
    const char* how = judged(change.circuit) ? "" : ", judged on exactness and ingress only";
    if (!change.enabled)
      text += format("host  circuit %u disabled at %.6f s, set to %s and enabled %.0f us later%s\n", change.circuit,
                     change.time, mode, 2 * config.host_spacing * 1e6, how);
    else if (config.mode_hold > 0)
      text += format("host  circuit %u set to %s at %.6f s while enabled, held disabled for %.1f ms%s\n", change.circuit,
                     mode, change.time, config.mode_hold * 1e3, how);
    else
      text += format("host  circuit %u set to %s at %.6f s while enabled, no hold%s\n", change.circuit, mode,
                     change.time, how);
  }
  for (const FarRestart& restart : config.restarts)
    text += format("far   restart at %.6f s, counting from %u\n", restart.time, restart.first_frame);
  text += "circuit mode  source(ppm)    data bits  errors  fill bits  fill err  exact  start  loss  service  counter  settle(ppm)\n";
  uint64_t total_errors = 0, total_exact = 0, total_unaligned = 0, total_events = 0, in_service = 0;
  std::string listing;
  for (unsigned c = 0; c < kCircuits; ++c) {
    const Sink& sink = s.sinks[c];
    const SourceConfig& source = config.sources[c];
    std::string settle_text;
    for (const Interval& window : config.settle_windows) {
      const uint64_t from = to_cycle(window.start), to = to_cycle(window.end);
      int64_t first = -1, last = -1;
      for (size_t k = 0; k < sink.trajectory.size(); ++k) {
        const uint32_t t = sink.trajectory[k];
        if (t == kNotSeen || t < from || t > to) continue;
        if (first < 0) first = int64_t(k);
        last = int64_t(k);
      }
      double ppm = NAN;
      bool continuous = first >= 0 && last > first;
      for (uint64_t stop : sink.service_end)
        if (continuous && stop > sink.trajectory[first] && stop < sink.trajectory[last]) continuous = false;
      for (const Event& event : sink.events)
        if (continuous && event.cycle > sink.trajectory[first] && event.cycle < sink.trajectory[last]) continuous = false;
      if (continuous) {
        const double source_span = s.source_time(c, last * kTrajectoryStep) - s.source_time(c, first * kTrajectoryStep);
        const double output_span = to_seconds(sink.trajectory[last] - sink.trajectory[first]);
        ppm = (source_span / output_span - 1) * 1e6;
      }
      settle[c].push_back(ppm);
      settle_text += std::isnan(ppm) ? "    n/a" : format(" %+6.3f", ppm);
    }
    unsigned startup = 0, loss = 0, service = 0;
    for (const Event& event : sink.events) {
      const int window = window_of(sink, event.cycle);
      if (window == -1) ++startup;
      else if (window >= 0) ++loss;
      else ++service;
      if (listing.size() < 4000)
        listing += format("event circuit %u at %.6f s: %s %+lld%s\n", c, to_seconds(event.cycle),
                          kDisruptionName[event.kind], (long long)event.size,
                          event.kind == kJump ? format(" after %llu bits of service", (unsigned long long)event.served).c_str() : "");
    }
    text += format("%-7u %-4s %+6.1f%-8s %10llu %7llu %10llu %9llu %6llu %6u %5u %8u %8llu%s\n", c,
                   s.sources[c].config.ds1 ? "DS1" : "E1", source.ppm,
                   source.drift != 0 ? format(" %+.2f/s", source.drift).c_str() : "",
                   (unsigned long long)sink.data_bits, (unsigned long long)sink.bit_errors,
                   (unsigned long long)sink.fill_bits, (unsigned long long)sink.fill_errors,
                   (unsigned long long)sink.exact_errors, startup, loss, service,
                   (unsigned long long)sink.slips_counted, settle_text.c_str());
    total_exact += sink.exact_errors;
    total_unaligned += sink.unaligned;
    if (!judged(c)) continue;
    total_errors += sink.bit_errors;
    total_events += sink.events.size();
    in_service += service;
  }
  text += listing;

  // BARS
  text += format("bar  output equals the written stream: %llu mismatched bits, %llu alignment failures: %s\n",
                 (unsigned long long)total_exact, (unsigned long long)total_unaligned,
                 verdict(total_exact == 0 && total_unaligned == 0));
  text += format("bar  no slip, stale start or AIS in service: %llu events: %s\n", (unsigned long long)in_service,
                 verdict(in_service == 0));
  text += format("bar  output contiguous from every AIS removal: %llu events in all: %s\n",
                 (unsigned long long)total_events, verdict(total_events == 0));
  text += format("bar  no bit error outside fill bits: %llu: %s\n", (unsigned long long)total_errors,
                 verdict(total_errors == 0));
  // A loss of frame up to four cycles after an outage starts belongs to it,
  // because link_down passes three input stages and lof is a register.
  size_t stray_lof = 0;
  for (uint64_t at : s.lof_cycles) {
    bool at_outage = false;
    for (const auto& outage : s.outage_cycles) at_outage = at_outage || (at >= outage.first && at <= outage.first + 4);
    for (uint64_t pulse : s.restart_pulses) at_outage = at_outage || (at >= pulse && at <= pulse + 4);
    if (!at_outage) ++stray_lof;
  }
  text += format("bar  no loss of frame outside link loss: %zu: %s\n", stray_lof, verdict(stray_lof == 0));
  if (s.restart_pulses.size() != config.restarts.size()) {
    text += format("bar  restart pulse per far restart: %zu for %zu restarts: FAIL\n", s.restart_pulses.size(),
                   config.restarts.size());
    pass = false;
  }
  bool served = true;
  for (unsigned c = 0; c < kCircuits; ++c) served = served && (!judged(c) || !s.sinks[c].service_start.empty());
  text += format("bar  every circuit in service: %s\n", verdict(served));
  const bool containers_ok = s.count_errors == 0 && s.fill_mismatches == 0 && s.container_errors == 0;
  text += format("bar  ingress counts and fill rule consistent: %llu count, %llu fill, %llu container errors: %s\n",
                 (unsigned long long)s.count_errors, (unsigned long long)s.fill_mismatches,
                 (unsigned long long)s.container_errors, verdict(containers_ok));

  if (!config.settle_windows.empty()) {
    double worst = 0;
    bool measured = true;
    for (unsigned c = 0; c < kCircuits; ++c)
      for (double ppm : settle[c]) {
        if (!judged(c)) continue;
        if (std::isnan(ppm)) measured = false;
        else worst = std::max(worst, std::fabs(ppm));
      }
    text += format("bar  settled within %.1f ppm of the source: worst %.3f ppm%s: %s\n", config.settle_limit, worst,
                   measured ? "" : ", some windows not measurable", verdict(measured && worst <= config.settle_limit));
  }

  // One unit of F is 75 MHz / 2^32, and I carries 16 fractional bits.
  if (config.integral_limit > 0) {
    double worst = 0;
    unsigned worst_circuit = 0;
    for (const ModeChange& change : config.mode_changes) {
      const unsigned c = change.circuit;
      const double ppm = double(s.integral_peak[c]) / 65536 * (kCoreHz / 4294967296.0) / kLineRate[change.ds1] * 1e6;
      text += format("integral circuit %u: largest |I| >>> 16 after its mode change %.1f ppm of %s\n", c, ppm,
                     change.ds1 ? "DS1" : "E1");
      if (ppm > worst) {
        worst = ppm;
        worst_circuit = c;
      }
    }
    text += format("bar  integrator within %.0f ppm after a mode change: worst %.1f ppm (circuit %u): %s\n",
                   config.integral_limit, worst, worst_circuit,
                   verdict(!config.mode_changes.empty() && worst <= config.integral_limit));
  }

  std::vector<std::pair<const char*, double>> returns;
  for (const Interval& outage : config.outages) returns.push_back({"link return", outage.end});
  for (const FarRestart& restart : config.restarts) returns.push_back({"far restart", restart.time});
  for (const auto& event : returns) {
    const uint64_t back = to_cycle(event.second);
    double worst = 0;
    bool measured = config.duration >= event.second + config.service_limit;
    for (unsigned c = 0; c < kCircuits; ++c) {
      if (!judged(c)) continue;
      const Sink& sink = s.sinks[c];
      auto it = std::lower_bound(sink.service_start.begin(), sink.service_start.end(), back);
      if (it == sink.service_start.end()) {
        measured = false;
        continue;
      }
      uint64_t clean = *it;
      for (const Event& event : sink.events)
        if (event.cycle >= back && event.cycle < back + limit) clean = std::max(clean, event.cycle);
      worst = std::max(worst, to_seconds(clean - back));
    }
    text += format("bar  %s at %.3f s to slip-free service within %.3f s: worst %.2f ms%s: %s\n", event.first,
                   event.second, config.service_limit, worst * 1e3, measured ? "" : ", not measurable",
                   verdict(measured && worst <= config.service_limit));
  }

  if (config.check_pull) {
    for (size_t k = 0; k < config.losses.size(); ++k) {
      const uint32_t first = s.lost_numbers[k];
      const uint32_t after = first + config.losses[k].count;
      double worst = 0, before = 0;
      bool measured = true;
      for (unsigned c = 0; c < kCircuits; ++c) {
        if (!judged(c)) continue;
        const auto& errors = s.sinks[c].errors;
        int32_t previous = 0;
        bool have = false, seen_after = false;
        for (const auto& entry : errors) {
          const int32_t from_loss = int32_t(entry.first - first);
          if (from_loss < -16 || int32_t(entry.first - after) > 16) continue;
          if (have) {
            const double move = std::fabs(double(entry.second) - previous);
            if (from_loss < 0) before = std::max(before, move);
            else worst = std::max(worst, move);
          }
          if (int32_t(entry.first - after) >= 0) seen_after = true;
          previous = entry.second;
          have = true;
        }
        if (!seen_after) measured = false;
      }
      const uint64_t from = to_cycle(config.losses[k].time), to = from + to_cycle(0.05);
      size_t events = 0;
      for (unsigned c = 0; c < kCircuits; ++c)
        for (const Event& event : s.sinks[c].events)
          events += judged(c) && event.cycle >= from && event.cycle < to && window_of(s.sinks[c], event.cycle) < 0;
      text += format("bar  no slip across %u lost frame%s at %.3f s: %zu events in 50 ms outside link loss: %s\n", config.losses[k].count,
                     config.losses[k].count > 1 ? "s" : "", config.losses[k].time, events, verdict(events == 0));
      text += format("bar  loop error across %u lost frame%s at %.3f s: largest move %.0f (before %.0f), limit %.0f%s: %s\n",
                     config.losses[k].count, config.losses[k].count > 1 ? "s" : "", config.losses[k].time, worst,
                     before, config.pull_limit, measured ? "" : ", not measurable",
                     verdict(measured && worst <= config.pull_limit));
    }
  }

  if (config.check_phase) {
    if (!reference) {
      text += "bar  phase move per step: no reference run: FAIL\n";
      pass = false;
    } else if (std::count(s.step_cycles.begin(), s.step_cycles.end(), kNotReached) !=
               std::count_if(s.abandoned_at.begin(), s.abandoned_at.end(), [](int64_t r) { return r >= 0; })) {
      text += format("bar  phase move per step: some switch frames of %zu steps did not reach the link: FAIL\n",
                     config.steps.size());
      pass = false;
    } else {
      const State& r = *reference->state_;
      std::vector<double> per_circuit(kCircuits, 0);
      double worst_all = 0;
      bool all_measured = true;
      uint8_t from = config.initial_profile;
      for (size_t k = 0; k < s.step_cycles.size(); ++k) {
        const uint64_t at = s.step_cycles[k];
        const uint8_t to = config.steps[k].profile;
        if (at == kNotReached) {
          text += format("step %2zu  %u to %u: abandoned at a far restart, not measured\n", k, from, to);
          continue;
        }
        uint64_t until = s.end_cycle;
        for (size_t later = k + 1; later < s.step_cycles.size() && until == s.end_cycle; ++later)
          if (s.step_cycles[later] != kNotReached) until = s.step_cycles[later];
        for (const auto& outage : s.loss_cycles)
          if (outage.first > at && outage.first < until) until = outage.first;
        if (s.near_outage(at, 0.01, 0.01)) {
          text += format("step %2zu  %u to %u at %.4f s: during link loss, not measured\n", k, from, to, to_seconds(at));
          from = to;
          continue;
        }
        double worst = 0;
        unsigned worst_circuit = 0;
        bool measured = true;
        for (unsigned c = 0; c < kCircuits; ++c) {
          if (!judged(c)) continue;
          const std::vector<uint32_t>& main = s.sinks[c].trajectory;
          const std::vector<uint32_t>& ref = r.sinks[c].trajectory;
          int64_t anchor = -1;
          double base = 0;
          size_t samples = 0;
          for (size_t i = 0; i < main.size() && i < ref.size(); ++i) {
            if (main[i] == kNotSeen || ref[i] == kNotSeen) continue;
            const double difference = double(main[i]) - double(ref[i]);
            if (main[i] < at) {
              anchor = int64_t(i);
              base = difference;
              continue;
            }
            if (main[i] >= until) break;
            if (anchor < 0) break;
            ++samples;
            const double ui = std::fabs(difference - base) * kLineRate[config.sources[c].ds1] / kCoreHz;
            per_circuit[c] = std::max(per_circuit[c], ui);
            if (ui > worst) {
              worst = ui;
              worst_circuit = c;
            }
          }
          if (anchor < 0 || samples == 0) measured = false;
        }
        worst_all = std::max(worst_all, worst);
        all_measured = all_measured && measured;
        text += format("step %2zu  %u to %u at %.4f s, latency %.0f to %.0f us: phase move %.3f UI (circuit %u)%s\n", k,
                       from, to, to_seconds(at), config.latency[from] * 1e6, config.latency[to] * 1e6, worst,
                       worst_circuit, measured ? "" : ", not measurable");
        from = to;
      }
      text += "phase worst step per circuit (UI):";
      for (double ui : per_circuit) text += format(" %.3f", ui);
      text += "\n";
      text += format("bar  phase move at most %.1f UI per step: worst %.3f UI%s: %s\n", config.phase_limit, worst_all,
                     all_measured ? "" : ", some steps not measurable",
                     verdict(all_measured && worst_all <= config.phase_limit));
    }
  }

  if (config.settle_windows.empty()) text += "not checked: settled frequency (no settling window in this scenario)\n";
  if (!config.check_phase) text += "not checked: phase move per step (no reference run in this scenario)\n";
  if (!config.check_pull) text += "not checked: loop error across lost frames\n";
  text += format("link  %llu far frames, %llu sent, %llu lost by the radio, %llu dropped at link loss, %llu fills, "
                 "%zu loss of frame\n",
                 (unsigned long long)s.frames_built, (unsigned long long)s.frames_sent,
                 (unsigned long long)s.frames_lost, (unsigned long long)s.frames_dropped,
                 (unsigned long long)s.fills, s.lof_cycles.size());
  if (!config.restarts.empty())
    text += format("far   %llu frames silent at restarts, %zu restart pulses\n", (unsigned long long)s.frames_silent,
                   s.restart_pulses.size());
  for (uint64_t pulse : s.restart_pulses) text += format("pulse at %.6f s\n", to_seconds(pulse));
  for (uint64_t at : s.lof_cycles) text += format("lof   at %.6f s\n", to_seconds(at));
  for (size_t a = 0; a < s.anchors.size(); ++a) {
    const auto& anchor = s.anchors[a];
    std::string near;
    for (size_t k = 0; k < s.switch_index.size(); ++k) {
      const int64_t j = s.switch_index[k];
      if (s.abandoned_at[k] >= 0) continue;
      const int32_t from = int32_t(anchor.second - s.number_of(j));
      if (from > -64 && from < 64) near = format(", S %+d", from);
    }
    text += format("anchor at %.6f s on frame %u%s, largest tracked residual %lld\n", to_seconds(anchor.first),
                   anchor.second, near.c_str(), (long long)s.anchor_residual[a]);
  }
  text += format("verdict %s\n", pass ? "PASS" : "FAIL");
  report.pass = pass;
  return report;
}

ScenarioConfig Scenario::reference(const ScenarioConfig& config) {
  ScenarioConfig plain = config;
  plain.name = config.name + " reference";
  plain.steps.clear();
  for (double& latency : plain.latency) latency = config.latency[config.initial_profile];
  plain.check_phase = false;
  return plain;
}

ScenarioReport run_model(const ScenarioConfig& config) {
  auto run = [](Scenario& scenario) {
    RecoveryModel model(scenario.config().model);
    while (!scenario.done()) {
      const RecoveryInputs in = scenario.next();
      scenario.observe(model.step(in));
    }
  };
  Scenario main(config);
  if (!config.check_phase) {
    run(main);
    return main.report();
  }
  Scenario reference(Scenario::reference(config));
  std::thread side([&] { run(reference); });
  run(main);
  side.join();
  return main.report(&reference);
}

}  // namespace downpour
