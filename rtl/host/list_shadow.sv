// Host read copy of the run lists, loaded with the defaults and written with every entry the table takes.
module list_shadow #(
  parameter int PROFILE_COUNT = downpour_pkg::PROFILES,
  localparam int ADDRESS = $clog2(PROFILE_COUNT) + 9
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [PROFILE_COUNT-1:0][12:0] payload_bytes,

  input  logic        write,
  input  logic [3:0]  write_profile,
  input  logic [8:0]  write_index,
  input  logic [17:0] write_entry,

  input  logic [ADDRESS-1:0] read_address,  // {profile, index}
  output logic [17:0] read_data
);

  localparam int PROFILE_BITS = $clog2(PROFILE_COUNT);
  localparam logic [4:0] LAST_DEFAULT = 5'd17;

  // DEFAULT LOAD
  // The same 18 entries the table loads at reset: 16 containers of 36 bytes from byte 16,
  // one Ethernet run over the rest of the frame and the end entry.
  logic                    loading;
  logic [PROFILE_BITS-1:0] load_profile;
  logic [4:0]              load_entry;
  logic [17:0]             load_value;

  always_comb begin
    if (load_entry[4] == 1'b0) load_value = {load_entry, 13'd36};
    else if (load_entry == 5'd16) load_value = {5'd16, payload_bytes[load_profile] - 13'd592};
    else load_value = {5'd31, 13'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b1;
      load_profile <= '0;
      load_entry <= '0;
    end else if (loading) begin
      load_entry <= load_entry + 5'd1;
      if (load_entry == LAST_DEFAULT) begin
        load_entry <= '0;
        load_profile <= load_profile + 1'b1;
        if (load_profile == PROFILE_BITS'(PROFILE_COUNT - 1)) loading <= 1'b0;
      end
    end
  end

  // STORAGE
  /* verilator lint_off PINCONNECTEMPTY */
  circuit_ram #(.WIDTH(18), .DEPTH(PROFILE_COUNT * 512)) lists (
    .clk(clk),
    .a_write(loading || (write && write_profile < 4'(PROFILE_COUNT))),
    .a_address(loading ? ADDRESS'({load_profile, 9'(load_entry)}) : ADDRESS'({write_profile, write_index})),
    .a_wdata(loading ? load_value : write_entry),
    .a_rdata(),
    .b_address(read_address),
    .b_rdata(read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
