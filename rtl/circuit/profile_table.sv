// Run lists and payload sizes of every profile, one copy serving the mapper and the demapper.
module profile_table
  import downpour_pkg::crc16_byte, downpour_pkg::CRC16_INIT;
#(
  parameter int PROFILE_COUNT = downpour_pkg::PROFILES
) (
  input  logic        clk,
  input  logic        rst,

  // MAPPER PORT, ALSO CARRYING HOST WRITES AND LIST CHECKS IN ITS IDLE CYCLES
  input  logic        map_read,
  input  logic [3:0]  map_profile,
  input  logic [8:0]  map_index,
  output logic [17:0] map_data,

  // DEMAPPER PORT
  input  logic [3:0]  demap_profile,
  input  logic [8:0]  demap_index,
  output logic [17:0] demap_data,

  // HOST
  input  logic        host_write,
  output logic        host_write_ready,
  input  logic [3:0]  host_profile,
  input  logic [8:0]  host_index,
  input  logic [17:0] host_entry,
  input  logic        host_size_write,      // P of host_profile
  input  logic [12:0] host_size,
  input  logic        host_check,           // check list host_profile

  output logic        ready,
  output logic [PROFILE_COUNT-1:0][12:0] payload_bytes,
  output logic [PROFILE_COUNT-1:0][15:0] list_crc,
  output logic [PROFILE_COUNT-1:0]       list_valid,
  output logic [PROFILE_COUNT-1:0]       list_checking
);

  localparam int DEPTH = PROFILE_COUNT * 512;
  localparam int ADDRESS = $clog2(DEPTH);
  localparam int PROFILE_BITS = $clog2(PROFILE_COUNT);
  localparam int DEFAULT_ENTRIES = 18;
  localparam logic [12:0] FIXED_BYTES = 13'd592;
  localparam logic [12:0] LARGEST_FRAME = 13'd8188;

  function automatic logic [12:0] default_size(input int profile);
    return downpour_pkg::profile_bytes(4'(profile < 8 ? profile : 7));
  endfunction

  // Containers in order from byte 16, then one Ethernet run and the end entry.
  function automatic logic [17:0] default_entry(input logic [4:0] entry, input logic [12:0] size);
    if (entry < 5'd16) return {entry, 13'd36};
    if (entry == 5'd16) return {5'd16, size - FIXED_BYTES};
    return {5'd31, 13'd0};
  endfunction

  // PORT A SHARING
  logic               loading;
  logic [PROFILE_BITS-1:0] load_profile;
  logic [4:0]         load_entry;
  logic               check_read;
  logic [PROFILE_BITS-1:0] check_profile;
  logic [9:0]         check_index;
  logic               a_write;
  logic [ADDRESS-1:0] a_address;
  logic [17:0]        a_wdata;

  assign host_write_ready = !rst && !map_read && !loading;
  assign a_write = loading || (host_write && host_write_ready);

  always_comb begin
    a_wdata = host_entry;
    if (map_read) a_address = ADDRESS'({map_profile, map_index});
    else if (loading) begin
      a_address = ADDRESS'({load_profile, 9'(load_entry)});
      a_wdata = default_entry(load_entry, payload_bytes[load_profile]);
    end else if (host_write) a_address = ADDRESS'({host_profile, host_index});
    else a_address = ADDRESS'({check_profile, check_index[8:0]});
  end

  circuit_ram #(.WIDTH(18), .DEPTH(DEPTH)) lists (
    .clk(clk),
    .a_write(a_write),
    .a_address(a_address),
    .a_wdata(a_wdata),
    .a_rdata(map_data),
    .b_address(ADDRESS'({demap_profile, demap_index})),
    .b_rdata(demap_data)
  );

  // DEFAULTS AND SIZES
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b1;
      load_profile <= '0;
      load_entry <= '0;
      for (int p = 0; p < PROFILE_COUNT; p++) payload_bytes[p] <= default_size(p);
    end else begin
      if (loading) begin
        load_entry <= load_entry + 5'd1;
        if (load_entry == 5'(DEFAULT_ENTRIES - 1)) begin
          load_entry <= '0;
          load_profile <= load_profile + 1'b1;
          if (load_profile == PROFILE_BITS'(PROFILE_COUNT - 1)) loading <= 1'b0;
        end
      end
      if (host_size_write && host_profile < 4'(PROFILE_COUNT) && host_size[1:0] == 2'b00
          && host_size >= FIXED_BYTES && host_size <= LARGEST_FRAME)
        payload_bytes[host_profile[PROFILE_BITS-1:0]] <= host_size;
    end
  end

  // LIST CHECK
  // Reads take the first port only in cycles that the mapper, the loader and the host leave free.
  // Each entry is registered before it is checked, because the block RAM output is slow.
  logic        checking;
  logic        check_pending;
  logic        entry_valid;
  logic [17:0] entry;
  logic [22:0] check_total;
  logic [12:0] check_target;                // P - 16 of the list under check
  logic [15:0] check_crc;
  logic        check_bad;
  logic [6:0]  circuit_bytes [16];
  logic [4:0]  owner;
  logic [12:0] length;
  logic        circuits_full;
  logic [PROFILE_COUNT-1:0] first_pending;
  logic [15:0] crc_next;

  assign check_read = checking && !loading && !map_read && !host_write && !check_index[9];
  assign owner = entry[17:13];
  assign length = entry[12:0];
  assign first_pending = list_checking & -list_checking;

  // three bytes an entry, the 18 bits right-aligned
  assign crc_next = crc16_byte(crc16_byte(crc16_byte(check_crc, {6'd0, entry[17:16]}),
                                          entry[15:8]), entry[7:0]);

  always_comb begin
    circuits_full = 1'b1;
    for (int c = 0; c < 16; c++) circuits_full &= circuit_bytes[c] == 7'd36;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      checking <= 1'b0;
      check_pending <= 1'b0;
      list_checking <= '1;
      list_valid <= '0;
      for (int p = 0; p < PROFILE_COUNT; p++) list_crc[p] <= '0;
    end else begin
      check_pending <= check_read;
      entry_valid <= check_pending;
      entry <= map_data;
      if (check_read) check_index <= check_index + 10'd1;

      if (checking && entry_valid) begin
        check_crc <= crc_next;
        if (owner == 5'd31) begin
          checking <= 1'b0;
          list_checking[check_profile] <= 1'b0;
          list_crc[check_profile] <= crc_next;
          list_valid[check_profile] <= !check_bad && circuits_full
                                       && check_total == 23'(check_target);
        end else begin
          check_total <= check_total + 23'(length);
          if (length == 0 || owner > 5'd16) check_bad <= 1'b1;
          if (!owner[4]) begin
            circuit_bytes[owner[3:0]] <= circuit_bytes[owner[3:0]] + 7'(length);
            if (length > 13'd36 || circuit_bytes[owner[3:0]] > 7'd36) check_bad <= 1'b1;
          end
        end
      end

      // a list without an end entry in its 512 places
      if (checking && check_index[9] && !check_pending && !entry_valid) begin
        checking <= 1'b0;
        list_checking[check_profile] <= 1'b0;
        list_valid[check_profile] <= 1'b0;
        list_crc[check_profile] <= check_crc;
      end

      // the host touching the list under check restarts it, or drops it after a write
      if (checking && host_profile == 4'(check_profile)
          && ((host_write && host_write_ready) || host_check || host_size_write)) begin
        checking <= 1'b0;
        if (host_write && host_write_ready) list_checking[check_profile] <= 1'b0;
      end

      // Entries read after the last one are still arriving and are not part of the next list.
      if (!checking && !loading && list_checking != 0) begin
        checking <= 1'b1;
        entry_valid <= 1'b0;
        check_index <= '0;
        check_total <= '0;
        check_crc <= CRC16_INIT;
        check_bad <= 1'b0;
        for (int c = 0; c < 16; c++) circuit_bytes[c] <= '0;
        for (int p = 0; p < PROFILE_COUNT; p++)
          if (first_pending[p]) begin
            check_profile <= PROFILE_BITS'(p);
            check_target <= payload_bytes[p] - 13'd16;
          end
      end
      if (!checking && !loading && list_checking == 0) ready <= 1'b1;

      // a write makes its list unusable until it is checked again
      if (host_write && host_write_ready && host_profile < 4'(PROFILE_COUNT))
        list_valid[host_profile[PROFILE_BITS-1:0]] <= 1'b0;
      if ((host_check || host_size_write) && host_profile < 4'(PROFILE_COUNT))
        list_checking[host_profile[PROFILE_BITS-1:0]] <= 1'b1;
    end
  end

endmodule
