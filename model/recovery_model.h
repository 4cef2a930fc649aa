#pragma once
#include <cstdint>
#include <memory>

namespace downpour {

struct RecoveryInputs {            // the recovery channel's inputs during one core_clk cycle
  bool frame_valid = false; uint32_t frame_number = 0, frame_stamp = 0;
  bool switch_valid = false; uint32_t switch_frame = 0;
  bool link_down = false;
  bool wr_valid = false; uint8_t wr_circuit = 0, wr_data = 0, wr_count = 0;
  bool land_valid = false; uint32_t land_frame = 0;
  uint16_t mode = 0, enable = 0xFFFF;
};

struct RecoveryOutputs {           // the registered outputs during that same cycle
  uint32_t tick = 0; uint16_t tclk = 0, tdata = 0;
  bool upd_valid = false; uint8_t upd_circuit = 0; uint32_t upd_frame = 0; uint8_t upd_kind = 0;
  int32_t upd_error = 0, upd_integral = 0; uint32_t upd_freq = 0, upd_base = 0;
  bool upd_gear = false, upd_ais = false, upd_slip = false;
  bool trk_valid = false; uint32_t trk_frame = 0; uint8_t trk_code = 0; int32_t trk_residual = 0;
  uint64_t trk_instant = 0, trk_period = 0; int32_t trk_offset = 0;
  bool lof = false, locked = false;
};

// Model-only switches, never set by the co-simulation
struct ModelOptions {
  bool old_window = false;         // close the absorption window ten frames after the switch
  bool old_anchor = false;         // anchor on the first frame, ignore switches in hunt, forget S at the anchor
  bool old_opening = false;        // open the window only on a used frame, never at the anchor or on early and stale frames
  bool old_hold = false;           // request hold passes only after reset and at loss of frame, never on a mode or enable change
  bool old_keep = false;           // keep S at the anchor whenever n - S < 32, even far below it
  bool old_residual = false;       // take the residual against history[n mod 32], the instant written when n fell due
};

struct RecoveryCounters {
  uint32_t early = 0, stale = 0, outliers = 0, lof = 0;
  uint32_t landings_ignored = 0, landings_dropped = 0, bad_writes = 0;
};

struct ChannelState {
  int32_t integral = 0; uint32_t freq = 0, base = 0;
  bool gear = false, recenter = false, ais = false, clear = false;
  uint16_t steady = 0, slips = 0;
  uint32_t written = 0, rcount = 0;      // W and rcount, modulo 589,824
};

class RecoveryModel {
 public:
  RecoveryModel();                                  // state as after reset; the next step() is cycle 0
  explicit RecoveryModel(const ModelOptions& options);
  ~RecoveryModel();
  RecoveryModel(const RecoveryModel&) = delete;
  RecoveryModel& operator=(const RecoveryModel&) = delete;

  RecoveryOutputs step(const RecoveryInputs& in);   // returns the outputs during this cycle, then consumes `in` and advances one cycle

  uint64_t cycle() const;                           // cycles stepped since reset
  RecoveryCounters counters() const;
  ChannelState channel(unsigned circuit) const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace downpour
