// Replay of the Murphi models' counterexample scenarios, included in tb_host.

  class case_step;
    int    number;
    string name;
    string params [string];
    string values [string];
  endclass

  string     case_run, case_property;
  string     case_settings [string];
  case_step  steps [$];

  function automatic void split(string line, output string words [$]);
    string word = "";
    words = {};
    for (int i = 0; i < line.len(); i++) begin
      byte c = line.getc(i);
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word != "") words.push_back(word);
        word = "";
      end else word = {word, string'(c)};
    end
    if (word != "") words.push_back(word);
  endfunction

  function automatic int find_equals(string word);
    for (int i = 0; i < word.len(); i++) if (word.getc(i) == "=") return i;
    return -1;
  endfunction

  // Every line must parse, steps must count up from 0, and the file must end with "end".
  task automatic read_case(string file, output bit ok);
    int fd, line_number = 0;
    string line, words [$];
    bit ended = 0;
    ok = 0;
    steps = {};
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be opened", file));
      return;
    end
    while ($fgets(line, fd)) begin
      line_number++;
      split(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;
      if (ended) begin
        fail($sformatf("%s:%0d: text after end", file, line_number));
        return;
      end
      if (line.getc(0) == " " && words.size() == 2 && steps.size() != 0) steps[$].values[words[0]] = words[1];
      else if (words[0] == "run" && words.size() == 2) case_run = words[1];
      else if (words[0] == "property" && words.size() >= 2) case_property = line;
      else if (words[0] == "settings") begin
        for (int i = 1; i < words.size(); i++) begin
          int at = find_equals(words[i]);
          if (at < 1) begin
            fail($sformatf("%s:%0d: unparsed setting '%s'", file, line_number, words[i]));
            return;
          end
          case_settings[words[i].substr(0, at - 1)] = words[i].substr(at + 1, words[i].len() - 1);
        end
      end else if (words[0] == "step" && words.size() >= 3 && words[1].atoi() == steps.size()) begin
        case_step step = new;
        step.number = words[1].atoi();
        step.name = words[2];
        for (int i = 3; i < words.size(); i++) begin
          int at = find_equals(words[i]);
          if (at < 1) begin
            fail($sformatf("%s:%0d: unparsed parameter '%s'", file, line_number, words[i]));
            return;
          end
          step.params[words[i].substr(0, at - 1)] = words[i].substr(at + 1, words[i].len() - 1);
        end
        steps.push_back(step);
      end else if (words[0] == "end" && words.size() == 1) ended = 1;
      else begin
        fail($sformatf("%s:%0d: unparsed line '%s'", file, line_number, line.substr(0, line.len() - 2)));
        return;
      end
    end
    $fclose(fd);
    if (!ended) fail($sformatf("%s: no end line", file));
    else if (steps.size() == 0 || steps[0].name != "start") fail($sformatf("%s: no start step", file));
    else ok = 1;
  endtask

  function automatic bit setting(string name);
    return case_settings.exists(name) && case_settings[name] == "true";
  endfunction

  function automatic bit param(case_step step, string name);
    if (!step.params.exists(name)) begin
      fail($sformatf("step %0d %s has no parameter %s", step.number, step.name, name));
      return 0;
    end
    if (step.params[name] != "true" && step.params[name] != "false")
      fail($sformatf("step %0d %s: %s=%s is not a truth value", step.number, step.name, name, step.params[name]));
    return step.params[name] == "true";
  endfunction

  task automatic replay(string file);
    bit ok;
    read_case(file, ok);
    if (!ok) return;
    $display("replay of %s: %0d steps, %s", case_run, steps.size() - 1, case_property);
    if (case_run.substr(0, 8) == "handshake") replay_handshake();
    else if (case_run.substr(0, 7) == "runlist-") replay_runlist();
    else fail($sformatf("no mapping for the model run '%s'", case_run));
  endtask

  // HANDSHAKE SCENARIOS
  // The near end is the model's FPGA and its modem is driven step by step. The model's frame distances
  // 3, 2, 1 and 0 to N become 32, 16, 15 and 0 frames, so every model frame crosses the same rule as in
  // the design (LEAD, the last frame for ACCEPT, the first late frame, the switch). Steps that the
  // old-rule FPGA took are awaited as the unit's own words, and the environment follows the new rules.
  int bad_run_limit = 0;                    // 0 maps the model's bad headers as they are

  function automatic int design_distance(int model_distance);
    case (model_distance)
      3: return LEAD;
      2: return MIN_ANNOUNCE;
      1: return MIN_ANNOUNCE - 1;
      default: return model_distance;
    endcase
  endfunction

  task automatic expect_offer(logic [7:0] kind, case_step step, output word_t word);
    expect_word(0, kind, word, 1);
    if (word.kind == kind && step.values.exists("to_modem.profile") && kind == CONFIRM)
      check_equal(word.arg[35:32], step.values["to_modem.profile"].atoi(), $sformatf("step %0d: profile", step.number));
  endtask

  task automatic replay_handshake();
    bit          open = 0;
    int          distance = 0;
    logic [31:0] number = 0, first_number = 0;
    int          bad_run = 0, confirms = 0;
    longint      last_tick;
    word_t       word;

    side[0].modem.scripted = 1;
    side[0].modem.drop_late_answer = 1;
    if (case_run == "handshake-header-run" && bad_run_limit == 0) side[0].modem.radio_check = 0;
    wait_tick(0);
    last_tick = cycle;

    foreach (steps[i]) begin
      case_step step = steps[i];
      if (step.name != "frame" && cycle - last_tick > frame_cycles - 1500)
        fail($sformatf("step %0d %s: the replay ran into the next frame", step.number, step.name));
      case (step.name)
        "start": begin
          check_equal(cur_of(0), 0, "profile at the start");
          check(!header[0].ann && ctl_tx_ready[0], "switch or word open at the start");
        end
        "modem_requests_profile": side[0].modem.request(step.params["p"].atoi());
        "modem_sends": side[0].modem.send(1);
        "word_reaches_fpga": side[0].modem.word_reaches_fpga();
        "acknowledge_reaches_modem": ;
        "host_forces_profile": reg_write(0, PROFILE_FORCE, 32'h100 | step.params["p"].atoi());
        "start_switch": begin
          expect_offer(CONFIRM, step, word);
          if (word.kind == CONFIRM) begin
            open = 1;
            distance = 3;
            number = word.arg[31:0];
            confirms++;
            if (confirms == 1) first_number = number;
          end
        end
        "send_cancel": begin
          expect_offer(CANCEL, step, word);
          if (word.kind == CANCEL) check_equal(word.arg[31:0], number, $sformatf("step %0d: frame of the CANCEL", step.number));
        end
        "word_reaches_modem": side[0].modem.word_reaches_modem();
        "acknowledge_reaches_fpga": side[0].modem.acknowledge_reaches_fpga();
        "modem_answers_confirm": side[0].modem.answer(param(step, "accept"));
        "frame": begin
          bit local_bad = param(step, "local_bad");
          bit far_bad = param(step, "far_bad");
          int target = open ? design_distance(distance - 1) : 0;
          do begin
            logic [31:0] f = next_frame(0);
            if (local_bad && (bad_run_limit == 0 || bad_run < bad_run_limit)) begin
              side[0].modem.local_bad[f] = 1;
              bad_run++;
            end else bad_run = 0;
            if (far_bad) lose[0][f] = 1;
            wait_tick(0);
          end while (open && $signed(number - next_frame(0)) > target);
          if (open) distance--;
          last_tick = cycle;
        end
        default: fail($sformatf("step %0d: event %s has no mapping", step.number, step.name));
      endcase
    end

    // AFTER THE TRACE
    // The words still held move on, the modem accepts what it is offered, and the outcome the test
    // plan names is checked.
    if (case_run == "handshake-late-answer") begin
      // An old modem would still send ACCEPT for the abandoned N, which must change nothing.
      side[0].modem.deliver_in_cycle(ACCEPT, {8'd1, first_number}, cycle + 1);
      wait_frames(0, 2);
      check(!header[0].ann, $sformatf("the late ACCEPT(%0d) was taken", first_number));
    end
    side[0].modem.run_freely();
    wait_frames(0, 3 * LEAD);

    check(side[0].rules.cancels >= (case_run == "handshake-header-run" ? 0 : 1), "no CANCEL after a late answer");
    foreach (side[0].rules.steps_at[k])
      check(side[0].rules.steps_at[k] != first_number || case_run == "handshake-header-run",
            $sformatf("a step was taken at the abandoned frame %0d", first_number));
    check(side[0].rules.steps == 1, $sformatf("%0d steps taken, expected 1", side[0].rules.steps));
    check_equal(cur_of(0), 1, "profile at the end of the replay");
    if (case_run == "handshake-header-run" && bad_run_limit == 0) begin
      // Every announcing header was lost on the modem link, which is beyond the link's limit. The
      // radio misses the step exactly at N, as the model found, and the unit still switched at N.
      check(side[0].modem.radio_errors > 0, "the radio followed a step it never saw announced");
      check(header_log[0][first_number].cur == 1, "the unit did not switch at the announced N");
    end else check(side[0].modem.radio_errors == 0, "the radio differed from the frames");
  endtask

  // RUN-LIST SCENARIOS
  // End a of the model is the near end and end b the far end, both RTL. Near headers take three
  // frames to the far end, which stretches the window of a stale acknowledge. A model frame is one
  // frame, a frame of a running hold is 22 (the 64-frame hold over the model's three), the frame that
  // ends a hold lasts until the unit clears its UNU bit, a frame in which an end learns that the
  // other's list is usable lasts until that header has arrived, and an unlock waits for the unit's
  // own rule.
  task automatic replay_runlist();
    logic [17:0] list [$];
    int p = 1, rejected = 0;
    logic [31:0] step_number = '1;
    word_t word;

    link_delay[0] = 3 * frame_cycles + 1000;
    set_answers(0, 1);
    set_answers(1, 1);
    uack_watch[0] = p;
    uack_watch[1] = p;

    foreach (steps[i]) begin
      case_step step = steps[i];
      int s = step.params.exists("side") ? step.params["side"].atoi() : 0;
      case (step.name)
        "start": ;
        "a_steps_into_profile_1": begin
          bit allowed = !header[0].unu[p] && !header[0].mism[p] && !(far_seen[0] && (far_header[0].unu[p]
                        || far_header[0].mism[p]));
          modem_request(0, p);
          next_word_kind(0, word);
          if (allowed) begin
            check(word.kind == CONFIRM, $sformatf("step %0d: a usable, matching list 1 was refused", step.number));
            if (word.kind == CONFIRM) step_number = word.arg[31:0];
          end else begin
            check(word.kind == REJECT, $sformatf("step %0d: %s where the step must be refused", step.number,
                                                 word_text(word.kind, word.arg)));
            rejected++;
          end
        end
        "host_asks_to_rewrite_list_1": mark_list(s, p);
        "list_1_unlocked": begin
          // The model opened the list here. The unit may open it only by its own rule.
          int e = s;
          longint limit = cycle + longint'(ACK_HEADERS + 6) * frame_cycles;
          if (!open_mask[e][p]) refused_write(e, p);
          while (!open_mask[e][p] && cycle < limit && !in_use(e, p)) @(negedge clk);
          @(negedge clk);
          if (open_mask[e][p]) begin
            check(opened_after[e] >= ACK_HEADERS, $sformatf("step %0d: list opened after %0d acknowledging headers",
                                                            step.number, opened_after[e]));
            check(!in_use(e, p), $sformatf("step %0d: list opened while in use", step.number));
          end
        end
        "host_writes_list_1": begin
          if (open_mask[s][p]) begin
            swapped_list(p, list);
            write_list(s, p, list);
          end else refused_write(s, p);
        end
        "host_locks_list_1": reg_write(s, LIST_CONTROL, 32'h200 | p);
        "frame": begin
          bit to_far = param(step, "lose_to_b");
          bit to_near = param(step, "lose_to_a");
          int ends_hold = step.values.exists("a.lock") && step.values["a.lock"] == "USABLE" ? 0
                        : step.values.exists("b.lock") && step.values["b.lock"] == "USABLE" ? 1 : -1;
          int frames = step.values.exists("a.timer") || step.values.exists("b.timer") ? 22 : 1;
          int held = 0;
          if (ends_hold >= 0) frames = HOLD_FRAMES + 8;
          do begin
            if (to_far) lose[0][next_frame(0)] = 1;
            if (to_near) lose[1][next_frame(1)] = 1;
            wait_tick(0);
            held++;
          end while (held < frames && !(ends_hold >= 0 && !header[ends_hold].unu[p]));
          if (ends_hold >= 0) check(!header[ends_hold].unu[p], $sformatf("step %0d: the hold did not end", step.number));

          // Where the model's end learns that the other end's list is usable again, the unit waits
          // for that header, however the frames fall.
          for (int e = 0; e < 2; e++) begin
            string name = e == 0 ? "a.far_unusable" : "b.far_unusable";
            if (step.values.exists(name) && step.values[name] == "false") begin
              longint limit = cycle + 4 * frame_cycles;
              while ((!far_seen[e] || far_header[e].unu[p]) && cycle < limit) @(negedge clk);
              check(far_seen[e] && !far_header[e].unu[p], $sformatf("step %0d: the usable list never reached the %s end",
                                                                    step.number, e == 0 ? "near" : "far"));
            end
          end
        end
        default: fail($sformatf("step %0d: event %s has no mapping", step.number, step.name));
      endcase
    end

    // AFTER THE TRACE
    wait_frames(0, LEAD + 8);
    case (case_run)
      "runlist-old-rule", "runlist-stale-echo": begin
        check(step_number != '1, "the near end's step into list 1 never started");
        check_equal(cur_of(0), p, "near profile after its step");
        check(!open_mask[1][p], "far list 1 open while the near end uses it");
        default_list(p, list);
        check_equal(list_crc[1][p], crc_of_list(list), "far list 1 after the replay");
      end
      "runlist-hold-only": begin
        // The lists differ until the far end is given the same list, and only then is the step allowed.
        check(rejected > 0, "the step into a list that differs was not refused");
        check(header[0].mism[p] || header[1].mism[p], "no end reports the differing list 1");
        mark_list(1, p);
        wait_open(1, p);
        swapped_list(p, list);
        write_list(1, p, list);
        reg_write(1, LIST_CONTROL, 32'h200 | p);
        wait_frames(0, HOLD_FRAMES + 3 * PROFILES + 8);
        check(!header[0].mism[p] && !header[1].mism[p], "list 1 still reported mismatched after both ends match");
        near_step(p, step_number);
      end
      default: fail($sformatf("no outcome for the model run '%s'", case_run));
    endcase
    check(list_errors == 0, "a list was written or differed while in use");
  endtask

  task automatic next_word_kind(int e, output word_t word);
    bit found;
    next_word(e, word, found, 1);
    if (!found) begin
      fail("no answer to the request within a frame");
      word.kind = 0;
    end
  endtask
