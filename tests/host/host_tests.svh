// Directed tests of the host unit, included in tb_host.

  // REGISTER ACCESS
  task automatic reg_write(int e, logic [14:0] address, logic [31:0] data);
    reg_write_many(e, address, '{data});
  endtask

  task automatic reg_read(int e, logic [14:0] address, output logic [31:0] data);
    logic [31:0] words [$];
    reg_read_many(e, address, 1, words);
    data = words[0];
  endtask

  task automatic reg_expect(int e, logic [14:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(e, address, data);
    check_equal(data & mask, expected & mask, $sformatf("%s end, register 0x%04h", e == 0 ? "near" : "far", address));
  endtask

  task automatic clear_interrupts(int e);
    reg_write(e, INT_STATUS, 32'hFF);
    reg_expect(e, INT_STATUS, 0);
  endtask

  task automatic modem_request(int e, int profile);
    if (e == 0) side[0].modem.request(profile);
    else side[1].modem.request(profile);
  endtask

  task automatic set_answers(int e, int policy);
    if (e == 0) side[0].modem.answer_policy = policy;
    else side[1].modem.answer_policy = policy;
  endtask

  // Waits at negative edges for the cycle before the tick that starts frame f, or the tick cycle itself.
  task automatic wait_before_tick(int e, logic [31:0] f);
    do @(negedge clk); while (!(before_tick[e] && frame_count[e] == f));
  endtask

  task automatic wait_tick_cycle(int e, logic [31:0] f);
    do @(negedge clk); while (!(frame_tick[e] && frame_count[e] == f));
  endtask

  // Delivers ACCEPT for the open CONFIRM in the current cycle, as the near modem.
  task automatic accept_now(logic [31:0] number);
    side[0].modem.answer(1);
    side[0].modem.answer_pending = 0;
    side[0].modem.deliver_in_cycle(ACCEPT, {8'd0, number}, cycle);
  endtask

  task automatic expect_confirm(int e, int profile, output logic [31:0] number, input int frames = 3);
    word_t word;
    expect_word(e, CONFIRM, word, frames);
    number = word.arg[31:0];
    check_equal(word.arg[35:32], profile, $sformatf("profile of %s", word_text(word.kind, word.arg)));
    check_equal(number, word.frame + LEAD, $sformatf("switch frame of %s", word_text(word.kind, word.arg)));
  endtask

  // A full step of the near end into a profile, with the modem accepting at once.
  task automatic near_step(int profile, output logic [31:0] number);
    set_answers(0, 1);
    modem_request(0, profile);
    expect_confirm(0, profile, number);
    wait_frame(0, number);
    check_equal(header_log[0][number].cur, profile, $sformatf("profile of switch frame %0d", number));
  endtask

  // SPI AND REGISTERS
  task automatic test_spi_registers();
    logic [31:0] data, earlier, after;
    logic [31:0] words [$];
    logic [17:0] list [$];
    logic [31:0] patterns [4] = '{32'hA5C3_0F96, 32'h5A3C_F069, 32'hFFFF_FFFF, 32'h0000_0001};
    logic [14:0] unused [9] = '{15'h0008, 15'h000F, 15'h0014, 15'h0023, 15'h0038, 15'h0180, 15'h0305, 15'h0600,
                                15'h3FFF};

    clear_interrupts(0);

    // CONSTANTS
    reg_expect(0, ID, 32'h444E5054);
    reg_expect(0, VERSION, 32'h00010008);
    for (int p = 0; p < PROFILES; p++) reg_expect(0, PROFILE_BYTES + 15'(p), ladder(p));
    reg_write(0, ID, 32'h0);
    reg_write(0, PROFILE_BYTES + 15'd2, 32'd592);
    reg_write(0, SECONDS, 32'h55);
    reg_expect(0, ID, 32'h444E5054);
    reg_expect(0, PROFILE_BYTES + 15'd2, ladder(2));
    reg_expect(0, SECONDS, 0);

    // READ AND WRITE
    foreach (patterns[i]) begin
      reg_write(0, SCRATCH, patterns[i]);
      reg_expect(0, SCRATCH, patterns[i]);
    end
    reg_write(0, INT_ENABLE, 32'hFFFF_FFFF);
    reg_expect(0, INT_ENABLE, 32'h1FF);
    reg_write(0, INT_ENABLE, 32'h0);
    reg_expect(0, SNAPSHOT, 0);

    // PROFILES AND LISTS AT REST
    reg_expect(0, PROFILE_STATUS, 0, 32'h0000_F3FF);
    reg_expect(0, PROFILE_FORCE, 0);
    earlier = frame_count[0];
    reg_read(0, FRAME_COUNT, data);
    after = frame_count[0];
    check(data >= earlier && data <= after, $sformatf("FRAME_COUNT %0d outside %0d to %0d", data, earlier, after));
    reg_expect(0, STEPS, 0);
    reg_expect(0, LIST_CONTROL, 0);
    reg_expect(0, LIST_STATE, 0);
    // List 0 is active, so its in-use bit is set besides the reset value.
    reg_expect(0, LIST_CHECK, 32'h0001_00FF);
    wait_frames(0, PROFILES + 1);
    for (int p = 0; p < PROFILES; p++) begin
      logic [15:0] crc;
      default_list(p, list);
      crc = crc_of_list(list);
      reg_expect(0, LIST_CRC + 15'(p), {crc, crc});
    end
    for (int p = 0; p < PROFILES; p += 7) begin
      default_list(p, list);
      reg_read_many(0, RUN_ENTRY + 15'(512 * p), list.size(), words);
      foreach (list[i]) check_equal(words[i], 32'(list[i]), $sformatf("RUN_ENTRY %0d of list %0d", i, p));
    end

    // CIRCUITS
    // Status bits 5 to 7 are driven too, and must read as 0.
    for (int c = 0; c < 16; c++) begin
      circuit_status[c] = 11'($urandom);
      circuit_freq[c] = $urandom;
      circuit_error[c] = $urandom;
    end
    for (int c = 0; c < 16; c++) begin
      reg_expect(0, CIRCUIT_CONFIG + 15'(c), 32'h5);
      reg_expect(0, CIRCUIT_STATUS + 15'(c), 32'(circuit_status[c]) & 32'h71F);
      reg_expect(0, CIRCUIT_FREQ + 15'(c), circuit_freq[c]);
      reg_expect(0, CIRCUIT_ERROR + 15'(c), circuit_error[c]);
    end
    check_equal(circuit_enable[0], 16'hFFFF, "circuit_enable after reset");
    check_equal(circuit_mode[0], 16'h0000, "circuit_mode after reset");
    check_equal(circuit_framing[0], 16'hFFFF, "circuit_framing after reset");

    // A mode change of an enabled circuit is taken without a table interrupt, and the circuit is
    // held out of its loop for 3 ms (25 frame ticks) whatever the host writes to its enable meanwhile.
    reg_write(0, CIRCUIT_CONFIG + 15'd3, 32'h7);
    reg_expect(0, CIRCUIT_CONFIG + 15'd3, 32'h7);
    reg_expect(0, INT_STATUS, 32'h0, 32'h1 << INT_TABLE);
    reg_expect(0, CIRCUIT_STATUS + 15'd3, 32'h800, 32'h800);
    check_equal({circuit_enable[0][3], circuit_mode[0][3], circuit_framing[0][3]}, 3'b011, "circuit 3 outputs in the hold");
    reg_write(0, CIRCUIT_CONFIG + 15'd3, 32'h2);
    reg_expect(0, CIRCUIT_CONFIG + 15'd3, 32'h2);
    reg_write(0, CIRCUIT_CONFIG + 15'd3, 32'h3);
    reg_expect(0, CIRCUIT_CONFIG + 15'd3, 32'h3);
    check_equal(circuit_enable[0][3], 1'b0, "circuit 3 enable before the hold ends");
    repeat (26) @(posedge frame_tick[0]);
    wait_cycles(2);
    reg_expect(0, CIRCUIT_STATUS + 15'd3, 32'h0, 32'h800);
    check_equal({circuit_enable[0][3], circuit_mode[0][3], circuit_framing[0][3]}, 3'b110, "circuit 3 outputs");

    // ETHERNET
    for (int c = 0; c < 8; c++) reg_expect(0, CLASS_THRESHOLD + 15'(c), c == 7 ? 32 : 16 + 2 * c);
    reg_write(0, CLASS_THRESHOLD + 15'd5, 32'd7);
    reg_expect(0, CLASS_THRESHOLD + 15'd5, 32'd7);
    check_equal(class_threshold[0][5], 7, "class_threshold output 5");
    reg_write(0, PORT_CONFIG + 15'd1, 32'd6);
    reg_expect(0, PORT_CONFIG + 15'd1, 32'd6);
    reg_expect(0, PORT_CONFIG, 32'd0);
    check_equal(port_class[0][1], 6, "port_class output 1");

    // UNUSED ADDRESSES
    foreach (unused[i]) begin
      reg_write(0, unused[i], 32'hFFFF_FFFF);
      reg_expect(0, unused[i], 0);
    end

    // INTERRUPT LINE
    // A refused write to the list in use raises the table interrupt.
    reg_write(0, RUN_ENTRY, 32'h0);
    reg_expect(0, INT_STATUS, 32'h1 << INT_TABLE, 32'h1 << INT_TABLE);
    check(int_n[0], "int_n low with every interrupt disabled");
    reg_write(0, INT_ENABLE, 32'h1 << INT_TABLE);
    wait_cycles(2);
    check(!int_n[0], "int_n high with the table interrupt set and enabled");
    reg_write(0, INT_STATUS, 32'h1 << INT_TABLE);
    reg_expect(0, INT_STATUS, 0, 32'h1 << INT_TABLE);
    check(int_n[0], "int_n low after the table interrupt was cleared");
  endtask

  // Auto-increment over several words in both directions.
  task automatic test_spi_autoincrement();
    logic [31:0] words [$], values [$];
    reg_read_many(0, ID, 8, words);
    check_equal(words[0], 32'h444E5054, "ID in a burst");
    check_equal(words[1], 32'h00010008, "VERSION in a burst");
    check_equal(words[6], 0, "SNAPSHOT in a burst");

    values = {};
    for (int c = 0; c < 8; c++) values.push_back(1 + ((c * 5 + 3) % 32));
    reg_write_many(0, CLASS_THRESHOLD, values);
    reg_read_many(0, CLASS_THRESHOLD, 8, words);
    foreach (values[c]) check_equal(words[c], values[c], $sformatf("CLASS_THRESHOLD %0d after a burst write", c));

    for (int c = 0; c < 16; c++) begin
      circuit_status[c] = 11'($urandom) & 11'h71F;
      circuit_freq[c] = $urandom;
      circuit_error[c] = $urandom;
    end
    reg_read_many(0, CIRCUIT_STATUS, 80, words);
    for (int c = 0; c < 16; c++) begin
      check_equal(words[c], 32'(circuit_status[c]) & 32'h71F, $sformatf("CIRCUIT_STATUS %0d in a burst", c));
      check_equal(words[16 + c], 0, $sformatf("unused 0x%04h in a burst", 15'h0130 + c));
      check_equal(words[32 + c], circuit_freq[c], $sformatf("CIRCUIT_FREQ %0d in a burst", c));
      check_equal(words[64 + c], circuit_error[c], $sformatf("CIRCUIT_ERROR %0d in a burst", c));
    end

    values = {};
    for (int c = 0; c < 16; c++) values.push_back(c % 3 == 0 ? 32'h1 : 32'h4);
    reg_write_many(0, CIRCUIT_CONFIG, values);
    reg_read_many(0, CIRCUIT_CONFIG, 16, words);
    foreach (values[c]) check_equal(words[c], values[c], $sformatf("CIRCUIT_CONFIG %0d after a burst write", c));
  endtask

  // Writes and reads of SCRATCH and the class thresholds at random phases and SCK periods.
  task automatic test_spi_random(int rounds);
    logic [31:0] value, words [$];
    side[0].spi.random_phase = 1;
    for (int i = 0; i < rounds; i++) begin
      side[0].spi.period = 100.0 + $urandom_range(0, 2000) / 100.0;
      value = $urandom;
      reg_write(0, SCRATCH, value);
      reg_expect(0, SCRATCH, value);
      reg_read_many(0, ID, 3, words);
      check_equal(words[0], 32'h444E5054, "ID at a random phase");
      check_equal(words[2], value, "SCRATCH in a burst at a random phase");
    end
  endtask

  // COUNTERS
  // Every address of the window 0x0200 to 0x03FF is a counter, fed by increments on seven streams.
  localparam int COUNTERS = 512;

  // Offers one increment on a stream of the near end and returns at the negative edge after it was
  // taken, with the cycle in which valid and ready were both high.
  task automatic increment(int channel, int index, int amount, output longint taken);
    count_valid[0][channel] = 1;
    count_index[0][channel] = 9'(index);
    count_amount[0][channel] = 16'(amount);
    do @(posedge clk); while (!count_ready[0][channel]);
    taken = cycle;
    @(negedge clk);
    count_valid[0][channel] = 0;
  endtask

  task automatic expect_all_counters(logic [31:0] copy [COUNTERS]);
    logic [31:0] words [$];
    reg_read_many(0, 15'h0200, COUNTERS, words);
    for (int i = 0; i < COUNTERS; i++)
      check_equal(words[i], copy[i], $sformatf("counter at 0x%04h", 15'h0200 + 15'(i)));
  endtask

  task automatic test_spi_counters();
    logic [31:0] copy [COUNTERS];
    logic [31:0] live [COUNTERS];
    longint taken;
    foreach (copy[i]) copy[i] = 0;

    // Copies read 0 until the first SNAPSHOT.
    for (int i = 0; i < COUNTERS; i++) begin
      live[i] = 32'(1000 + 3 * i);
      increment(i % 7, i, 1000 + 3 * i, taken);
    end
    expect_all_counters(copy);

    reg_write(0, SNAPSHOT, 1);
    copy = live;
    for (int i = 0; i < COUNTERS; i++) begin
      live[i] = live[i] + 1;
      increment((i + 3) % 7, i, 1, taken);
    end
    expect_all_counters(copy);

    // A counter wraps at 32 bits: 65,537 increments of 0xFFFF add 2^32 - 1.
    for (int i = 0; i < 65537; i++) increment(2, 7, 16'hFFFF, taken);
    live[7] = live[7] - 1;
    reg_write(0, SNAPSHOT, 1);
    copy = live;
    expect_all_counters(copy);
  endtask

  // SNAPSHOT against a counter change, and W1C against an interrupt event, in cycles around the write.
  // The bus write probe only tells which cycle the write took effect in.
  task automatic test_spi_collisions();
    logic [31:0] data;

    // SNAPSHOT. An increment taken in the cycle of the write or before it is in the copy.
    for (int delay = -3; delay < 6; delay++) begin
      longint taken, written;
      logic [31:0] previous;
      int rises;
      reg_write(0, SNAPSHOT, 1);
      reg_read(0, 15'h0205, previous);
      rises = sck_rises[0];
      fork
        reg_write(0, SNAPSHOT, 1);
        begin
          wait (sck_rises[0] == rises + 48);
          @(negedge clk);
          wait_cycles(delay + 3);
          increment(delay % 2 == 0 ? 0 : 6, 5, 10, taken);
        end
      join
      written = write_cycle[0][SNAPSHOT];
      reg_read(0, 15'h0205, data);
      check_equal(data, previous + 32'(taken <= written ? 10 : 0),
                  $sformatf("copy with the increment taken %0d cycles after the write", taken - written));
    end

    // W1C of INT_STATUS bit 0 with an alarm event in the cycles around it
    for (int delay = 0; delay < 9; delay++) begin
      longint event_cycle, written;
      int rises;
      circuit_alarm_event = 1;
      wait_cycles(1);
      circuit_alarm_event = 0;
      rises = sck_rises[0];
      fork
        reg_write(0, INT_STATUS, 32'h1 << INT_ALARM);
        begin
          wait (sck_rises[0] == rises + 48);
          @(negedge clk);
          wait_cycles(delay);
          circuit_alarm_event = 1;
          event_cycle = cycle;
          @(negedge clk);
          circuit_alarm_event = 0;
        end
      join
      written = write_cycle[0][INT_STATUS];
      reg_read(0, INT_STATUS, data);
      check_equal(data[INT_ALARM], event_cycle >= written,
                  $sformatf("alarm status with the event %0d cycles after the W1C", event_cycle - written));
    end
    reg_write(0, INT_STATUS, 32'hFF);
    reg_expect(0, INT_STATUS, 0, 32'h1 << INT_ALARM);

    // The other event inputs set their bits.
    lof_event = 1;
    queue_drop_event = 1;
    wait_cycles(1);
    lof_event = 0;
    queue_drop_event = 0;
    reg_expect(0, INT_STATUS, (32'h1 << INT_LOF) | (32'h1 << INT_DROP), (32'h1 << INT_LOF) | (32'h1 << INT_DROP));
  endtask

  // Writes cut short by CS_n, and a read cut short.
  task automatic test_spi_cut();
    logic [31:0] words [$];
    reg_write(0, SCRATCH, 32'h1111_1111);
    reg_write_many(0, SCRATCH, '{32'h2222_2222}, 16 + 20);
    reg_expect(0, SCRATCH, 32'h1111_1111);
    reg_write_many(0, SCRATCH, '{32'h3333_3333}, 16 + 31);
    reg_expect(0, SCRATCH, 32'h1111_1111);
    reg_write_many(0, SCRATCH, '{32'h4444_4444}, 9);
    reg_expect(0, SCRATCH, 32'h1111_1111);

    reg_write_many(0, CLASS_THRESHOLD, '{32'd3, 32'd4, 32'd5});
    reg_write_many(0, CLASS_THRESHOLD, '{32'd9, 32'd10, 32'd11}, 16 + 32 + 32 + 12);
    reg_read_many(0, CLASS_THRESHOLD, 3, words);
    check_equal(words[0], 9, "first word of a write cut in its third word");
    check_equal(words[1], 10, "second word of a write cut in its third word");
    check_equal(words[2], 5, "third word of a write cut in its third word");

    // A read stopped inside its data leaves the next transaction intact.
    fork
      begin
        logic out [$], in [$], driven [$];
        for (int i = 15; i >= 0; i--) out.push_back(i == 15 ? 1'b1 : ID[i]);
        repeat (40) out.push_back(1'b0);
        spi_transfer(0, out, in, driven, 16 + 8 + 13);
      end
    join
    reg_expect(0, SCRATCH, 32'h1111_1111);
    check(side[0].spi.released_checks > 100, $sformatf("MISO release checked in only %0d cycles", side[0].spi.released_checks));
  endtask

  task automatic test_spi_domain_reset();
    reg_write(0, SCRATCH, 32'h600D_F00D);
    reg_write(0, DOMAIN_RESET, 32'h7E);
    wait_cycles(2);
    check_equal(domain_reset[0], 7'h7E, "domain_reset outputs");
    reg_expect(0, DOMAIN_RESET, 32'h7E);
    reg_write(0, DOMAIN_RESET, 32'h14);
    wait_cycles(2);
    check_equal(domain_reset[0], 7'h14, "domain_reset outputs");
    reg_write(0, DOMAIN_RESET, 32'h0);
    wait_cycles(2);
    check_equal(domain_reset[0], 7'h00, "domain_reset outputs");

    // Bit 0 resets the bank through the clock and reset unit, so it clears by itself.
    reg_write(0, DOMAIN_RESET, 32'h1);
    check(reset_stretch[0] > 0 || rst[0], "DOMAIN_RESET bit 0 reached the core reset");
    wait (!rst[0]);
    wait_cycles(2);
    check_equal(domain_reset[0], 7'h00, "domain_reset after the bank reset");
    wait_ready(0);
    reg_expect(0, DOMAIN_RESET, 0);
    reg_expect(0, SCRATCH, 0);
    reg_expect(0, ID, 32'h444E5054);
  endtask

  // Core reset in the middle of transactions, and accesses from the first cycle after it.
  task automatic test_spi_core_reset();
    int rises;
    logic [31:0] words [$];
    reg_write(0, SCRATCH, 32'h1234_5678);

    // A write cut by the reset is lost, and the register returns to its reset value.
    rises = sck_rises[0];
    fork
      reg_write(0, SCRATCH, 32'hDEAD_BEEF);
      begin
        wait (sck_rises[0] == rises + 30);
        @(negedge clk);
        rst[0] = 1;
        wait_cycles(40);
        rst[0] = 0;
      end
    join
    wait_ready(0);
    reg_expect(0, SCRATCH, 0);

    // A whole write inside the reset is not taken, and a read gets no MISO.
    @(negedge clk);
    rst[0] = 1;
    reg_write(0, SCRATCH, 32'h0BAD_0BAD);
    fork
      begin
        logic out [$], in [$], driven [$];
        for (int i = 15; i >= 0; i--) out.push_back(i == 15 ? 1'b1 : ID[i]);
        repeat (40) out.push_back(1'b0);
        spi_transfer(0, out, in, driven);
      end
      begin
        repeat (400) begin
          @(negedge clk);
          if (miso_enable[0]) begin
            fail("MISO driven during the core reset");
            break;
          end
        end
      end
    join
    @(negedge clk);
    rst[0] = 0;
    reg_expect(0, SCRATCH, 0);

    // CS_n falls in the first cycle after the reset ends.
    @(negedge clk);
    rst[0] = 1;
    wait_cycles(20);
    rst[0] = 0;
    reg_write(0, SCRATCH, 32'hCAFE_F00D);
    reg_expect(0, SCRATCH, 32'hCAFE_F00D);

    @(negedge clk);
    rst[0] = 1;
    wait_cycles(20);
    rst[0] = 0;
    reg_expect(0, ID, 32'h444E5054);
    reg_expect(0, SCRATCH, 0);
  endtask

  // HANDSHAKE
  task automatic test_hs_normal();
    logic [31:0] number, data;
    word_t word;
    int taken;
    clear_interrupts(0);
    set_answers(0, 1);
    modem_request(0, 2);
    expect_confirm(0, 2, number);

    // Announcement while the switch is pending
    wait_frame(0, number - 20);
    reg_read(0, PROFILE_STATUS, data);
    check_equal(data, {number[15:0], 4'd0, 2'b00, 2'b01, 4'd2, 4'd0}, "PROFILE_STATUS while announced");
    wait_frame(0, number);
    for (logic [31:0] f = number - MIN_ANNOUNCE; f != number; f++)
      check(header_log[0][f].ann && header_log[0][f].nxt == 2 && header_log[0][f].sw == number && header_log[0][f].cur == 0,
            $sformatf("frame %0d does not announce profile 2 at %0d", f, number));
    check(header_log[0][number].cur == 2 && !header_log[0][number].ann, $sformatf("frame %0d not in profile 2", number));
    check_equal(cur_of(0), 2, "cur_profile after the switch");

    reg_expect(0, PROFILE_STATUS, 32'h22, 32'h0000_03FF);
    reg_expect(0, STEPS, 1);
    reg_expect(0, INT_STATUS, 32'h1 << INT_STEP, 32'h1 << INT_STEP);

    // The far end learns the new profile from the headers.
    wait_frames(0, 2);
    reg_expect(1, PROFILE_STATUS, 32'h2000, 32'h0000_F000);
    expect_no_word(0, 2);
  endtask

  function automatic logic [3:0] cur_of(int e);
    return header[e].cur;
  endfunction

  // ACCEPT in the last cycle before the tick that starts N - 16 is taken.
  task automatic test_hs_accept_deadline();
    logic [31:0] number;
    set_answers(0, -1);
    modem_request(0, 3);
    expect_confirm(0, 3, number);
    wait_before_tick(0, number - MIN_ANNOUNCE);
    accept_now(number);
    wait_frame(0, number);
    check(header_log[0][number - MIN_ANNOUNCE].ann, $sformatf("frame %0d does not announce", number - MIN_ANNOUNCE));
    check(!header_log[0][number - MIN_ANNOUNCE - 1].ann, "announced before the ACCEPT");
    check_equal(header_log[0][number].cur, 3, $sformatf("profile of frame %0d", number));
    expect_no_word(0, 2);
  endtask

  // ACCEPT in the tick cycle of N - 16, or one frame later, is too late: N is abandoned.
  task automatic late_accept(bit in_tick_cycle);
    logic [31:0] number, renewed;
    word_t word;
    // The modem holds its answer to the first CONFIRM and answers later ones at once. The late
    // ACCEPT comes from outside its state, as from a modem that breaks the rules.
    set_answers(0, -1);
    modem_request(0, 4);
    expect_confirm(0, 4, number);
    wait_cycles(100);
    set_answers(0, 1);
    if (in_tick_cycle) wait_tick_cycle(0, number - MIN_ANNOUNCE);
    else begin
      wait_frame(0, number - MIN_ANNOUNCE);
      wait_cycles(frame_cycles / 2);
    end
    side[0].modem.deliver_in_cycle(ACCEPT, {8'd4, number}, cycle);

    expect_word(0, CANCEL, word);
    check_equal(word.arg[31:0], number, "frame of the CANCEL");
    expect_confirm(0, 4, renewed);
    check(renewed != number, "the abandoned frame was confirmed again");
    wait_frame(0, renewed);
    for (logic [31:0] f = number - LEAD; f != number + 1; f++)
      check(!header_log[0][f].ann || header_log[0][f].sw != number, $sformatf("frame %0d announces the abandoned %0d", f, number));
    check_equal(header_log[0][number].cur, 0, $sformatf("profile of the abandoned frame %0d", number));
    check_equal(header_log[0][renewed].cur, 4, $sformatf("profile of the new switch frame %0d", renewed));
  endtask

  // Requests during a pending switch wait, and the latest wins.
  task automatic test_hs_second_request();
    logic [31:0] number, second;
    word_t word;
    set_answers(0, -1);
    modem_request(0, 2);
    expect_confirm(0, 2, number);
    modem_request(0, 4);
    wait_cycles(200);
    accept_now(number);
    wait_frames(0, 3);
    modem_request(0, 5);
    wait_cycles(200);
    check(side[0].modem.sent.size() == word_read[0], "a word was sent while the switch was pending");
    set_answers(0, 1);
    wait_frame(0, number);
    expect_confirm(0, 5, second);
    wait_frame(0, second);
    check_equal(header_log[0][second].cur, 5, "profile after the second switch");
    expect_no_word(0, 3);
  endtask

  // A modem REQUEST and a host force in one cycle: the force is taken first. The cycle of the force
  // is the cycle its write reaches the bus, found from a first write of the same phase, or the next.
  task automatic test_hs_force_and_request(int shift);
    logic [31:0] number, second;
    longint latency;
    int rises;
    reg_write(0, SCRATCH, 0);
    latency = write_cycle[0][SCRATCH] - sck_cycle[0];
    set_answers(0, 1);
    rises = sck_rises[0];
    fork
      reg_write(0, PROFILE_FORCE, 32'h104);
      begin
        wait (sck_rises[0] == rises + 48);
        @(negedge clk);
        side[0].modem.deliver_in_cycle(REQUEST, {8'd3, 32'd0}, sck_cycle[0] + latency + shift);
      end
    join
    check_equal(write_cycle[0][PROFILE_FORCE] + shift, side[0].modem.delivered[$].cycle,
                "cycle of the force write against the REQUEST");
    expect_confirm(0, 4, number);
    wait_frame(0, number);
    expect_confirm(0, 3, second, 4);
    wait_frame(0, second);
    check_equal(header_log[0][second].cur, 3, "profile after the request waited for the force");
    reg_expect(0, PROFILE_FORCE, 32'h4, 32'h10F);
  endtask

  // Two host forces while a switch is pending: the latest is used.
  task automatic test_hs_two_forces();
    logic [31:0] number, second;
    set_answers(0, 1);
    modem_request(0, 1);
    expect_confirm(0, 1, number);
    reg_write(0, PROFILE_FORCE, 32'h106);
    reg_write(0, PROFILE_FORCE, 32'h107);
    reg_expect(0, PROFILE_FORCE, 32'h107, 32'h10F);
    wait_frame(0, number);
    expect_confirm(0, 7, second);
    reg_expect(0, PROFILE_FORCE, 32'h007, 32'h10F);
    wait_frame(0, second);
    check_equal(header_log[0][second].cur, 7, "profile after two forces");
    expect_no_word(0, 2);
  endtask

  // Steps into lists that are unusable or mismatched at either end are refused.
  task automatic refused(int profile, string why);
    word_t word;
    logic [31:0] data, earlier;
    reg_read(0, STEPS, earlier);
    modem_request(0, profile);
    expect_word(0, REJECT, word);
    check_equal(word.arg[39:32], profile, $sformatf("profile of the REJECT (%s)", why));
    reg_read(0, STEPS, data);
    check_equal(data, earlier + 32'h1_0000, $sformatf("STEPS after a refusal (%s)", why));
    reg_expect(0, INT_STATUS, 32'h1 << INT_REFUSED, 32'h1 << INT_REFUSED);
    reg_write(0, INT_STATUS, 32'h1 << INT_REFUSED);
  endtask

  task automatic test_hs_refused();
    logic [31:0] number, earlier, data;
    word_t word;
    clear_interrupts(0);
    set_answers(0, 1);
    reg_write(0, INT_ENABLE, 32'h1 << INT_REFUSED);

    force_unu = 10'h1 << 3;
    wait_frames(0, 2);
    refused(3, "far end unusable");
    force_unu = 0;

    force_mism = 10'h1 << 4;
    wait_frames(0, 2);
    refused(4, "far end reports a mismatch");

    // A host force into a refused profile raises only the interrupt.
    reg_read(0, STEPS, earlier);
    reg_write(0, PROFILE_FORCE, 32'h104);
    wait_cycles(100);
    check(!int_n[0], "int_n high after a refused force");
    reg_expect(0, STEPS, earlier + 32'h1_0000);
    reg_write(0, INT_STATUS, 32'h1 << INT_REFUSED);
    expect_no_word(0, 1);
    force_mism = 0;

    lcrc_xor[5] = 16'h0100;
    wait_frames(0, PROFILES + 2);
    check(header[0].mism[5], "near MISM bit 5 with a different far CRC");
    reg_expect(0, LIST_STATE, 32'h1 << 25, 32'h1 << 25);
    refused(5, "the far CRC differs");
    lcrc_xor[5] = 0;
    wait_frames(0, PROFILES + 2);
    check(!header[0].mism[5], "near MISM bit 5 after the far CRC matches again");

    reg_write(0, LIST_CONTROL, 32'h106);
    wait_frames(0, 1);
    check(header[0].unu[6], "near UNU bit 6 after the unlock request");
    refused(6, "unusable here");

    force_mism = 0;
    modem_request(0, 4);
    expect_confirm(0, 4, number);
    wait_frame(0, number);
  endtask

  task automatic test_hs_modem_reject();
    logic [31:0] number, second;
    set_answers(0, 0);
    modem_request(0, 2);
    expect_confirm(0, 2, number);
    wait_frame(0, number + 1);
    check_equal(cur_of(0), 0, "profile after the modem refused");
    for (logic [31:0] f = number - LEAD; f != number + 1; f++)
      check(!header_log[0][f].ann, $sformatf("frame %0d announces a refused switch", f));
    expect_no_word(0, 1);
    set_answers(0, 1);
    modem_request(0, 2);
    expect_confirm(0, 2, second);
    wait_frame(0, second);
    check_equal(header_log[0][second].cur, 2, "profile after the second request");
  endtask

  task automatic test_hs_link_down();
    logic [31:0] number;
    clear_interrupts(0);
    @(negedge clk);
    modem_link_up[0] = 0;
    wait_cycles(10);
    reg_expect(0, INT_STATUS, 32'h1 << INT_LINK, 32'h1 << INT_LINK);
    check(!header[0].link, "LINK still set with the modem's link down");
    set_answers(0, 1);
    modem_request(0, 6);
    expect_no_word(0, 4);
    @(negedge clk);
    modem_link_up[0] = 1;
    expect_confirm(0, 6, number);
    wait_frame(0, number);
  endtask

  // Core reset in the middle of a countdown, then a REQUEST in the first cycle after it ends.
  task automatic test_hs_core_reset();
    logic [31:0] number;
    word_t word;
    set_answers(0, 1);
    modem_request(0, 2);
    expect_confirm(0, 2, number);
    wait_frame(0, number - 10);
    @(negedge clk);
    rst[0] = 1;
    wait_cycles(20);
    check(!ctl_tx_valid[0], "control word offered during the core reset");
    rst[0] = 0;
    side[0].modem.deliver_in_cycle(REQUEST, {8'd2, 32'd0}, cycle);
    wait_cycles(2);
    check_equal(cur_of(0), 0, "profile after the core reset");
    check(!header[0].ann, "announcement after the core reset");

    // List 2 is unusable until the table's checks after reset have finished, so the request is refused.
    expect_word(0, REJECT, word, 2);
    check_equal(word.arg[39:32], 2, "profile of the REJECT after the reset");
    wait_ready(0);
    wait_frames(0, 1);
    modem_request(0, 2);
    expect_confirm(0, 2, number);
    wait_frame(0, number);
    check_equal(header_log[0][number].cur, 2, "profile of the switch after the reset");
  endtask

  // RUN LISTS
  // Counts far headers with UACK bit p at the near end since the mark, restarting at any without it.
  int uack_run [2] = '{0, 0};
  int uack_watch [2] = '{-1, -1};
  int opened_after [2] = '{-1, -1};

  always @(posedge clk)
    for (int e = 0; e < 2; e++) begin
      if (uack_watch[e] >= 0 && far_valid[e])
        uack_run[e] = far_header[e].uack[uack_watch[e]] ? uack_run[e] + 1 : 0;
      if (uack_watch[e] >= 0 && open_mask[e][uack_watch[e]] && opened_after[e] < 0) opened_after[e] = uack_run[e];
    end

  task automatic mark_list(int e, int p);
    uack_watch[e] = p;
    uack_run[e] = 0;
    opened_after[e] = -1;
    reg_write(e, LIST_CONTROL, 32'h100 | p);
  endtask

  // Waits for list p of end e to open and checks that 32 acknowledging headers came first.
  task automatic wait_open(int e, int p, int frames = ACK_HEADERS + 6);
    longint limit = cycle + longint'(frames) * frame_cycles;
    while (!open_mask[e][p] && cycle < limit) @(negedge clk);
    @(negedge clk);
    check(open_mask[e][p], $sformatf("%s list %0d not open %0d frames after the mark", e == 0 ? "near" : "far", p, frames));
    if (open_mask[e][p]) begin
      check(opened_after[e] >= ACK_HEADERS, $sformatf("list %0d opened after %0d acknowledging headers", p, opened_after[e]));
      reg_expect(e, LIST_STATE, 32'h1 << (10 + p), 32'h1 << (10 + p));
    end
  endtask

  task automatic write_list(int e, int p, logic [17:0] list [$]);
    logic [31:0] words [$];
    foreach (list[i]) words.push_back(32'(list[i]));
    reg_write_many(e, RUN_ENTRY + 15'(512 * p), words);
  endtask

  task automatic expect_list(int e, int p, logic [17:0] list [$]);
    logic [31:0] words [$];
    reg_read_many(e, RUN_ENTRY + 15'(512 * p), list.size(), words);
    foreach (list[i]) check_equal(words[i], 32'(list[i]), $sformatf("RUN_ENTRY %0d of list %0d", i, p));
  endtask

  // A write that must be refused: ignored, LIST_CHECK bit 31 and the table interrupt.
  task automatic refused_write(int e, int p);
    logic [17:0] list [$];
    int writes = 0;
    reg_write(e, INT_STATUS, 32'h1 << INT_TABLE);
    default_list(p, list);
    expect_list(e, p, list);
    fork
      write_list(e, p, '{18'h3_FFFF, 18'h2_AAAA});
      while (1) begin
        @(posedge clk);
        if (table_write_seen[e]) writes++;
      end
    join_any
    disable fork;
    check(writes == 0, $sformatf("%0d refused entries reached the table of list %0d", writes, p));
    expect_list(e, p, list);
    reg_expect(e, LIST_CHECK, 32'h8000_0000, 32'h8000_0000);
    reg_expect(e, INT_STATUS, 32'h1 << INT_TABLE, 32'h1 << INT_TABLE);
  endtask

  task automatic test_list_protected_write();
    reg_write(0, INT_ENABLE, 32'h1 << INT_TABLE);
    refused_write(0, 0);
    check(!int_n[0], "int_n high after a refused list write");
    refused_write(0, 7);
    refused_write(1, 2);
  endtask

  // The whole unlock of list 3 at the near end, and what the far end makes of the new list.
  task automatic test_list_unlock();
    logic [17:0] list [$], old [$];
    logic [31:0] data, passed;
    logic [15:0] crc;
    int p = 3, held;

    clear_interrupts(0);
    mark_list(0, p);
    wait_frames(0, 1);
    check(header[0].unu[p], "near UNU bit 3 after the unlock request");
    reg_expect(0, LIST_STATE, 32'h1 << p, 32'h0010_0401 << p);
    refused(p, "marked unusable");
    refused_write(0, p);
    wait_frames(0, 2);
    check(header[1].uack[p], "far UACK bit 3 two frames after the mark");

    wait_open(0, p);
    swapped_list(p, list);
    write_list(0, p, list);
    expect_list(0, p, list);
    reg_write(0, LIST_CONTROL, 32'h200 | p);

    // The check passes and the list stays unusable for 64 frames.
    wait (list_valid[0][p]);
    passed = next_frame(0);
    reg_expect(0, LIST_CHECK, 32'h0FF, 32'h8000_00FF);
    crc = crc_of_list(list);
    reg_expect(0, LIST_CRC + 15'(p), 32'(crc), 32'hFFFF);
    held = 0;
    while (header[0].unu[p] && held < HOLD_FRAMES + 8) begin
      wait_tick(0);
      held++;
    end
    check(held >= HOLD_FRAMES - 1 && held <= HOLD_FRAMES + 2,
          $sformatf("list 3 stayed unusable %0d frames after its check passed, expected %0d", held, HOLD_FRAMES));

    // The far end still holds its old list, so both ends report the mismatch and refuse the step.
    wait_frames(0, PROFILES + 2);
    check(header[0].mism[p], "near MISM bit 3 against the far end's old list");
    check(header[1].mism[p], "far MISM bit 3 against the near end's new list");
    reg_expect(0, LIST_STATE, 32'h1 << (20 + p), 32'h1 << (20 + p));
    reg_expect(0, INT_STATUS, 32'h1 << INT_MISMATCH, 32'h1 << INT_MISMATCH);
    refused(p, "mismatched");
    modem_request(1, p);
    begin
      word_t word;
      expect_word(1, REJECT, word);
    end
  endtask

  // A failed check keeps the list unusable.
  task automatic test_list_bad_lock();
    logic [17:0] list [$];
    int p = 4;
    clear_interrupts(0);
    mark_list(0, p);
    wait_open(0, p);
    default_list(p, list);
    list[3] = {5'd20, 13'd36};
    write_list(0, p, list);
    reg_write(0, LIST_CONTROL, 32'h200 | p);
    wait_frames(0, 2);
    reg_expect(0, LIST_CHECK, 32'h8000_0000, 32'h8000_0000 | (32'h1 << p));
    reg_expect(0, INT_STATUS, 32'h1 << INT_TABLE, 32'h1 << INT_TABLE);
    wait_frames(0, HOLD_FRAMES + 4);
    check(header[0].unu[p], "near UNU bit 4 cleared after a failed check");
    refused(p, "failed check");
  endtask

  // A far header without the acknowledge restarts the count of 32.
  task automatic test_list_echo_break();
    int p = 5, received;
    mark_list(0, p);
    wait (uack_run[0] == 20);
    @(negedge clk);
    clear_uack = 10'h1 << p;
    received = headers_received[0];
    wait (headers_received[0] > received);
    @(negedge clk);
    clear_uack = 0;
    check_equal(uack_run[0], 0, "acknowledge count after a header without UACK");
    wait_open(0, p);
  endtask

  // REQUESTS THAT MEET
  // Each test takes one row of the interface's table. With +wrong_expectation it checks the outcome
  // a user might assume instead, and must fail.
  bit wrong_expectation = 0;

  initial wrong_expectation = $test$plusargs("wrong_expectation");

  // INT_ENABLE against the event of its status bit, in cycles around the write. The watch counts the
  // cycles in which int_n of the near end is low.
  bit     int_watch = 0;
  longint int_first_low;
  int     int_low_cycles;

  always @(posedge clk)
    if (int_watch && !int_n[0]) begin
      if (int_first_low < 0) int_first_low = cycle;
      int_low_cycles++;
    end

  task automatic watch_int();
    wait_cycles(4);
    int_first_low = -1;
    int_low_cycles = 0;
    int_watch = 1;
  endtask

  // Writes INT_ENABLE with the alarm event placed near the write, and returns both cycles.
  task automatic enable_around_event(logic [31:0] value, int delay, output longint written, output longint event_cycle);
    int rises = sck_rises[0];
    fork
      reg_write(0, INT_ENABLE, value);
      begin
        wait (sck_rises[0] == rises + 48);
        @(negedge clk);
        wait_cycles(delay + 3);
        circuit_alarm_event = 1;
        event_cycle = cycle;
        @(negedge clk);
        circuit_alarm_event = 0;
      end
    join
    written = write_cycle[0][INT_ENABLE];
    wait_cycles(8);
    int_watch = 0;
  endtask

  task automatic test_meet_enable_event();
    int earlier = 0, together = 0, later = 0;

    // Enable set. int_n falls two cycles after the later of the two, in either order.
    for (int delay = -3; delay < 6; delay++) begin
      longint written, event_cycle, expected;
      reg_write(0, INT_ENABLE, 0);
      reg_write(0, INT_STATUS, 32'h1 << INT_ALARM);
      watch_int();
      enable_around_event(32'h1 << INT_ALARM, delay, written, event_cycle);
      if (event_cycle < written) earlier++;
      else if (event_cycle == written) together++;
      else later++;
      expected = (event_cycle > written ? event_cycle : written) + 2;
      if (wrong_expectation && event_cycle < written) expected = -1;
      checks++;
      if (int_first_low != expected)
        fail($sformatf("int_n with the event %0d cycles after the enable: first low in cycle %0d, expected %0d",
                       event_cycle - written, int_first_low, expected));
    end
    check(earlier > 0 && together > 0 && later > 0,
          $sformatf("events before, with and after the enable: %0d, %0d, %0d", earlier, together, later));

    // Enable cleared. An earlier event gives int_n low until the clear, a later one nothing.
    for (int delay = -3; delay < 6; delay++) begin
      longint written, event_cycle;
      reg_write(0, INT_ENABLE, 32'h1 << INT_ALARM);
      reg_write(0, INT_STATUS, 32'h1 << INT_ALARM);
      watch_int();
      enable_around_event(0, delay, written, event_cycle);
      check_equal(32'(int_low_cycles), event_cycle < written ? 32'(written - event_cycle) : 0,
                  $sformatf("cycles of int_n low with the event %0d cycles after the clear", event_cycle - written));
      if (event_cycle < written)
        check_equal(32'(int_first_low), 32'(event_cycle + 2), "first cycle of int_n low before the clear");
      reg_expect(0, INT_STATUS, 32'h1 << INT_ALARM, 32'h1 << INT_ALARM);
    end
    reg_write(0, INT_STATUS, 32'h1 << INT_ALARM);
  endtask

  // MDIO_COMMAND written while a transaction runs. The master is replaced by a model of its command
  // port: busy rises in the cycle after command_valid and falls when the test says.
  localparam logic [14:0] MDIO_COMMAND = 15'h0420;
  localparam logic [14:0] MDIO_STATUS = 15'h0421;
  localparam int INT_MDIO = 8;

  logic        mdio_busy_model = 0;
  logic [15:0] mdio_data_model = '0;
  int          mdio_commands = 0;
  logic [26:0] mdio_last_command;
  longint      mdio_end_cycle;

  always @(posedge clk)
    if (side[0].unit.dut.registers.mdio_command_valid) begin
      mdio_commands++;
      mdio_last_command = {side[0].unit.dut.registers.mdio_command_write, side[0].unit.dut.registers.mdio_command_phy,
                           side[0].unit.dut.registers.mdio_command_register, side[0].unit.dut.registers.mdio_command_data};
      @(negedge clk);
      mdio_busy_model = 1;
    end

  // Ends the transaction at this negative edge: busy and the read data change for the next cycle.
  task automatic mdio_end(logic [15:0] data);
    mdio_data_model = data;
    mdio_busy_model = 0;
    mdio_end_cycle = cycle;
  endtask

  task automatic mdio_wait_busy();
    int waited = 0;
    while (!mdio_busy_model && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(mdio_busy_model, "MDIO command not issued 200 cycles after its write");
  endtask

  task automatic test_meet_mdio_busy();
    logic [31:0] first = 32'h8000_0000 | (32'd1 << 21) | (32'd2 << 16);
    logic [31:0] second = 32'h8000_0000 | (32'd1 << 26) | (32'd3 << 21) | (32'd4 << 16) | 32'hBEEF;
    int ignored = 0, at_end = 0, accepted = 0;
    force side[0].unit.dut.registers.mdio_busy = mdio_busy_model;
    force side[0].unit.dut.registers.mdio_read_data = mdio_data_model;
    clear_interrupts(0);

    // A second command while the first runs is ignored whole.
    reg_write(0, MDIO_COMMAND, first);
    mdio_wait_busy();
    reg_expect(0, MDIO_COMMAND, first);
    reg_write(0, MDIO_COMMAND, second);
    reg_expect(0, MDIO_COMMAND, wrong_expectation ? second : first);
    wait_cycles(500);
    @(negedge clk);
    mdio_end(16'h1234);
    wait_cycles(4);
    reg_expect(0, MDIO_COMMAND, first & 32'h7FFF_FFFF);
    reg_expect(0, MDIO_STATUS, 32'h1234);
    reg_expect(0, INT_STATUS, 32'h1 << INT_MDIO, 32'h1 << INT_MDIO);
    wait_cycles(200);
    check_equal(mdio_commands, 1, "MDIO commands issued");
    check_equal(32'(mdio_last_command), first[26:0], "MDIO command issued");

    // The cycle in which the end is seen still ignores a write, and the next one takes it.
    for (int delay = -3; delay < 4; delay++) begin
      longint written;
      int rises, issued;
      bit taken;
      reg_write(0, MDIO_COMMAND, first);
      mdio_wait_busy();
      reg_write(0, INT_STATUS, 32'h1 << INT_MDIO);
      issued = mdio_commands;
      rises = sck_rises[0];
      fork
        reg_write(0, MDIO_COMMAND, second);
        begin
          wait (sck_rises[0] == rises + 48);
          @(negedge clk);
          wait_cycles(delay + 3);
          mdio_end(16'h5678);
        end
      join
      written = write_cycle[0][MDIO_COMMAND];
      wait_cycles(20);
      taken = mdio_commands == issued + 1;
      check_equal(taken, written > mdio_end_cycle,
                  $sformatf("second command taken with its write %0d cycles after the end", written - mdio_end_cycle));
      reg_expect(0, MDIO_COMMAND, taken ? second : first & 32'h7FFF_FFFF);
      if (taken) begin
        check_equal(32'(mdio_last_command), second[26:0], "MDIO command issued after the end");
        @(negedge clk);
        mdio_end(16'h0);
        wait_cycles(4);
      end
      check_equal(mdio_commands, issued + 32'(taken), "MDIO commands issued");
      if (written == mdio_end_cycle) at_end++;
      else if (taken) accepted++;
      else ignored++;
    end
    check(ignored > 0 && at_end > 0 && accepted > 0,
          $sformatf("writes before, in and after the end cycle: %0d, %0d, %0d", ignored, at_end, accepted));
    release side[0].unit.dut.registers.mdio_busy;
    release side[0].unit.dut.registers.mdio_read_data;
  endtask

  // A step into another profile while list 5 is open and written during the countdown.
  task automatic test_meet_step_open_list();
    logic [17:0] list [$];
    logic [31:0] number;
    int p = 5;
    clear_interrupts(0);
    mark_list(0, p);
    wait_open(0, p);

    set_answers(0, 1);
    modem_request(0, 2);
    if (wrong_expectation) begin
      expect_no_word(0, 2);
      return;
    end
    expect_confirm(0, 2, number);
    swapped_list(p, list);
    write_list(0, p, list);
    check($signed(number - next_frame(0)) > 0, $sformatf("list written after the switch frame %0d", number));
    expect_list(0, p, list);
    wait_frame(0, number);
    check_equal(header_log[0][number].cur, 2, $sformatf("profile of switch frame %0d with list 5 open", number));
    check(open_mask[0][p], "list 5 closed by the step into profile 2");

    // Writes after the step are taken too, and none was refused.
    list[2] = {5'd3, 13'd36};
    list[3] = {5'd2, 13'd36};
    write_list(0, p, list);
    expect_list(0, p, list);
    reg_expect(0, LIST_CHECK, 0, 32'h8000_0000);
    reg_expect(0, INT_STATUS, 0, 32'h1 << INT_TABLE);

    // The open list itself still refuses a step.
    refused(p, "open for writing");
    check(open_mask[0][p], "list 5 closed by the refused step");
  endtask

  // DISPATCH
  // Every test is a process of its own, so that each compiles as a function of its own.
  bit started = 0, finished = 0;
  string test_names [$] = '{"spi_registers", "spi_registers_odd", "spi_autoincrement", "spi_random", "spi_counters", "spi_collisions", "spi_cut", "spi_domain_reset", "spi_core_reset", "hs_normal", "hs_accept_deadline", "hs_accept_tick", "hs_accept_late", "hs_second_request", "hs_force_and_request", "hs_force_then_request", "hs_two_forces", "hs_refused", "hs_modem_reject", "hs_link_down", "hs_core_reset", "list_protected_write", "list_unlock", "list_bad_lock", "list_echo_break", "meet_enable_event", "meet_mdio_busy", "meet_step_open_list"};

  function automatic bit known_test(string name);
    foreach (test_names[i]) if (test_names[i] == name) return 1;
    return 0;
  endfunction

  initial begin
    wait (started);
    if (test_name == "spi_registers") begin
      test_spi_registers();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi_registers_odd") begin
      side[0].spi.phase = 0.05 + 20.0 / 3.0;
      test_spi_registers();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi_autoincrement") begin
      test_spi_autoincrement();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi_random") begin
      test_spi_random(40);
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi_counters") begin
      test_spi_counters();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi_collisions") begin
      test_spi_collisions();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi_cut") begin
      test_spi_cut();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi_domain_reset") begin
      test_spi_domain_reset();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi_core_reset") begin
      test_spi_core_reset();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_normal") begin
      test_hs_normal();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_accept_deadline") begin
      test_hs_accept_deadline();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_accept_tick") begin
      late_accept(1);
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_accept_late") begin
      late_accept(0);
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_second_request") begin
      test_hs_second_request();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_force_and_request") begin
      test_hs_force_and_request(0);
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_force_then_request") begin
      test_hs_force_and_request(1);
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_two_forces") begin
      test_hs_two_forces();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_refused") begin
      test_hs_refused();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_modem_reject") begin
      test_hs_modem_reject();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_link_down") begin
      test_hs_link_down();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "hs_core_reset") begin
      test_hs_core_reset();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "list_protected_write") begin
      test_list_protected_write();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "list_unlock") begin
      test_list_unlock();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "list_bad_lock") begin
      test_list_bad_lock();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "list_echo_break") begin
      test_list_echo_break();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "meet_enable_event") begin
      test_meet_enable_event();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "meet_mdio_busy") begin
      test_meet_mdio_busy();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "meet_step_open_list") begin
      test_meet_step_open_list();
      finished = 1;
    end
  end
