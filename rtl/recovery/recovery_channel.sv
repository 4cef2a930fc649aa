// Recovery channel: frame tracker, 16 elastic buffers and NCOs, and the shared filter engine.
module recovery_channel
  import recovery_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       mode,
  input  logic [15:0]       enable,

  // Tracker inputs
  input  logic              frame_valid,
  input  logic [31:0]       frame_number,
  input  logic [31:0]       frame_stamp,
  input  logic              switch_valid,
  input  logic [31:0]       switch_frame,
  input  logic              link_down,
  input  logic              land_valid,
  input  logic [31:0]       land_frame,

  // Write port
  input  logic              wr_valid,
  input  logic [3:0]        wr_circuit,
  input  logic [7:0]        wr_data,
  input  logic [3:0]        wr_count,

  // Line side
  output logic [15:0]       tclk,
  output logic [15:0]       tdata,

  // Observation
  output logic [31:0]       tick,
  output logic              upd_valid,
  output logic [3:0]        upd_circuit,
  output logic [31:0]       upd_frame,
  output logic [1:0]        upd_kind,
  output logic [31:0]       upd_error,
  output logic [31:0]       upd_integral,
  output logic [31:0]       upd_freq,
  output logic [19:0]       upd_base,
  output logic              upd_gear,
  output logic              upd_ais,
  output logic              upd_slip,
  output logic              trk_valid,
  output logic [31:0]       trk_frame,
  output logic [2:0]        trk_code,
  output logic [31:0]       trk_residual,
  output logic [55:0]       trk_instant,
  output logic [37:0]       trk_period,
  output logic [31:0]       trk_offset,
  output logic              lof,
  output logic              locked,

  // Counters
  output logic [15:0]       early_count,
  output logic [15:0]       stale_count,
  output logic [15:0]       outlier_count,
  output logic [15:0]       lof_count,
  output logic [15:0]       land_ignored_count,
  output logic [15:0]       land_dropped_count,
  output logic [15:0]       bad_write_count,
  output logic [15:0][15:0] slips
);

  // INPUT STAGES
  // The tracker keeps its own three stages. These carry the write port and the
  // host's settings the same three cycles, and the stages reset to no write,
  // every circuit E1 and enabled.
  typedef struct packed {
    logic        wr_valid;
    logic [3:0]  wr_circuit;
    logic [7:0]  wr_data;
    logic [3:0]  wr_count;
    logic [15:0] mode;
    logic [15:0] enable;
    logic        running;          // low in the first three cycles after reset
  } channel_inputs_t;

  // stage3's write circuit and data reach the buffers through registers of their own
  /* verilator lint_off UNUSEDSIGNAL */
  channel_inputs_t stage1, stage2, stage3;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    stage1 <= {wr_valid, wr_circuit, wr_data, wr_count, mode, enable, 1'b1};
    stage2 <= stage1;
    stage3 <= stage2;
    if (rst) begin
      {stage1.wr_valid, stage1.mode, stage1.enable, stage1.running} <= {1'b0, 16'h0000, 16'hffff, 1'b0};
      {stage2.wr_valid, stage2.mode, stage2.enable, stage2.running} <= {1'b0, 16'h0000, 16'hffff, 1'b0};
      {stage3.wr_valid, stage3.mode, stage3.enable, stage3.running} <= {1'b0, 16'h0000, 16'hffff, 1'b0};
    end
  end

  // HOLD REQUESTS
  // A hold pass is requested in cycle 3, at loss of frame, and in hunt when
  // mode or enable leave the stages changed.
  logic settled;                   // cycle 3, the first with the host's settings
  logic changed;                   // mode or enable differ from the cycle before
  logic hold_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
      changed <= 1'b0;
    end else begin
      settled <= stage2.running && !stage3.running;
      changed <= stage2.mode != stage3.mode || stage2.enable != stage3.enable;
    end
  end

  assign hold_request = lof || settled || (changed && !locked);

  // TRACKER
  logic        latch;
  logic [4:0]  latch_frame;
  logic        land_request;
  logic [31:0] land_staged;
  logic [31:0] latched;
  logic        latched_recent;

  frame_tracker tracker (
    .clk, .rst,
    .frame_valid, .frame_number, .frame_stamp,
    .switch_valid, .switch_frame, .link_down,
    .land_valid, .land_frame,
    .tick, .locked, .lof, .latch, .latch_frame,
    .land_request, .land_staged, .latched, .latched_recent,
    .trk_valid, .trk_frame, .trk_code, .trk_residual,
    .trk_instant, .trk_period, .trk_offset,
    .early_count, .stale_count, .outlier_count, .lof_count, .land_ignored_count
  );

  // FILTER ENGINE
  logic [15:0][19:0] written;
  logic [15:0][19:0] rcount;
  logic [15:0][15:0] upper;
  logic [15:0][7:0]  phase;
  logic [15:0]       wrap;
  logic [8:0]        history_address;
  logic [27:0]       history_data;
  logic [15:0]       freq_load;
  logic [31:0]       freq_value;
  logic [15:0]       ais;
  logic [15:0]       jump_valid;
  logic [11:0]       jump_words;
  logic [4:0]        jump_bits;

  filter_engine engine (
    .clk, .rst, .mode(stage3.mode), .enable(stage3.enable),
    .hold_request, .land_request, .land_frame(land_staged), .latched, .latched_recent,
    .written, .rcount, .history_address, .history_data,
    .freq_load, .freq_value, .ais, .jump_valid, .jump_words, .jump_bits,
    .upd_valid, .upd_circuit, .upd_frame, .upd_kind, .upd_error, .upd_integral,
    .upd_freq, .upd_base, .upd_gear, .upd_ais, .upd_slip,
    .slips, .land_dropped_count
  );

  read_history history (
    .clk, .rst, .latch, .latch_frame, .rcount, .phase,
    .read_address(history_address), .read_data(history_data)
  );

  // WRITE PORT
  // A write of 0 or more than 8 bits is dropped and counted. Each buffer takes its write from
  // registers of its own, loaded only for its circuit, in the cycle stage3 would give it. From
  // shared stage3 bits Yosys merged the sixteen buffers' identical bit-merge logic into one copy,
  // whose routes crossed the recovery block and set the core_clk limit.
  logic write_good;
  logic [CIRCUITS-1:0]      circuit_write;
  logic [CIRCUITS-1:0][7:0] circuit_data;
  logic [CIRCUITS-1:0][3:0] circuit_count;

  assign write_good = stage3.wr_valid && stage3.wr_count != 4'd0 && stage3.wr_count <= 4'd8;

  always_ff @(posedge clk)
    for (int c = 0; c < CIRCUITS; c++) begin
      circuit_write[c] <= !rst && stage2.wr_valid && stage2.wr_count != 4'd0 && stage2.wr_count <= 4'd8 &&
                          stage2.wr_circuit == 4'(c);
      if (stage2.wr_valid && stage2.wr_circuit == 4'(c)) begin
        circuit_data[c] <= stage2.wr_data;
        circuit_count[c] <= stage2.wr_count;
      end
    end

  always_ff @(posedge clk) begin
    if (rst)
      bad_write_count <= '0;
    else if (stage3.wr_valid && !write_good)
      bad_write_count <= bad_write_count + 16'd1;
  end

  // CIRCUITS
  for (genvar c = 0; c < CIRCUITS; c++) begin : circuit
    nco oscillator (
      .clk, .rst,
      .freq_load(freq_load[c]), .freq_value,
      .upper(upper[c]), .rcount(rcount[c]), .wrap(wrap[c])
    );

    elastic_buffer buffer (
      .clk, .rst,
      .write_valid(circuit_write[c]),
      .write_data(circuit_data[c]), .write_count(circuit_count[c]),
      .wrap(wrap[c]), .ais(ais[c]),
      .jump_valid(jump_valid[c]), .jump_words, .jump_bits,
      .written(written[c]), .tdata(tdata[c])
    );

    assign phase[c] = upper[c][15:8];
    assign tclk[c] = upper[c][15];
  end

endmodule
