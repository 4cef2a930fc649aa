// Line ports, scenario runner and verdict shared by the top-level testbenches. The including
// module declares BENCH, the pin signals and the modem (tb_modem modem), and provides
// image_command, host_command, watch_restart, plant_frame, image_summaries, image_verdicts and
// core_edges.

// LINE PORTS
// Circuits 0 to 9 are E1 and 10 to 15 DS1. Each direction has its own sources, at the extremes
// of the specification's offsets and drifting.
localparam logic [15:0] LINE_MODE = 16'hFC00;

function automatic real source_ppm(int circuit, int direction);
  real extreme = circuit < 10 ? 50.0 : 32.0;
  return ((circuit + direction) % 2 ? -extreme : extreme) * (1.0 - 0.1 * (circuit % 3));
endfunction

function automatic real source_drift(int circuit, int direction);
  return (circuit % 4 - 1.5) * 40.0 * (direction ? -1.0 : 1.0);  // ppm per second
endfunction

event line_event;                     // every line port acts on line_command
string line_command = "";
real service_ns = 0.0;                // duration for await_service and allow_errors
int sink_violations [2][16];
string sink_summary [2][16];
string sink_first_violation [2][16];
int expected_switches [2] = '{-1, -1};
int expected_rejects [2] = '{-1, -1};

// SCRIPT
// Each line is "<time in ms> <command> [arguments]", in time order; # starts a comment.
int script_errors = 0;
bit scenario_done = 0;

function automatic int end_index(string name);
  if (name == "A") return 0;
  if (name == "B") return 1;
  $display("script: unknown end %s", name);
  script_errors++;
  return 0;
endfunction

// Bit of a clock domain in the images' reset controls, -1 when the command cannot be served.
function automatic int reset_bit(string action, string domain);
  if (action != "reset") begin
    $display("script: unknown image action %s", action);
    script_errors++;
    return -1;
  end
  case (domain)
    "core": return 0;
    "mem": return 1;
    "eth_tx": return 2;
    "mdm_tx": return 5;
    "mdm_rx": return 6;
    default: begin
      $display("script: unknown domain %s", domain);
      script_errors++;
      return -1;
    end
  endcase
endfunction

task automatic run_command(string command, string first, string second, string third, string fourth);
  int e;
  case (command)
    "arm", "disarm": begin
      line_command = command;
      ->line_event;
    end
    "await_service", "allow_errors": begin
      service_ns = first.atoreal() * 1.0e6;
      line_command = command;
      ->line_event;
    end
    "request": modem.request(end_index(first), second.atoi());
    "latency": modem.latency_ns[end_index(first)][second.atoi()] = third.atoreal() * 1.0e6;
    "drop": modem.drop_count[end_index(first)] = second.atoi();
    "corrupt": begin
      e = end_index(first);
      modem.corrupt_count[e] = second.atoi();
      modem.corrupt_byte[e] = third.atoi();
      modem.corrupt_mask[e] = 8'(fourth.atohex());
    end
    "corrupt_countdown": modem.corrupt_countdown[end_index(first)] = second.atoi() != 0;
    "corrupt_words": modem.corrupt_words[end_index(first)] = second.atoi();
    "ignore_words": modem.ignore_words[end_index(first)] = second.atoi();
    "accept_delay": modem.accept_delay_ns[end_index(first)] = second.atoreal() * 1.0e3;
    "hold_ack": modem.ack_hold_ns[end_index(first)] = second.atoreal() * 1.0e3;
    "reject": modem.reject_next[end_index(first)] = 1;
    "link_down": modem.link_down();
    "link_up": modem.link_up();
    "restart": modem.restart(end_index(first));
    "clock_stop": modem.stop_clock(end_index(first), 1);
    "clock_start": modem.stop_clock(end_index(first), 0);
    "idle_error": modem.idle_error(end_index(first), second.atoi(), third.atoi());
    "expect_switches": expected_switches[end_index(first)] = second.atoi();
    "expect_rejects": expected_rejects[end_index(first)] = second.atoi();
    "image": image_command(first, second, third);
    "host": host_command(first, second, third, fourth);
    "watch_restart": watch_restart(end_index(first));
    "plant_frame": plant_frame(end_index(first));
    "end": scenario_done = 1;
    default: begin
      $display("script: unknown command %s", command);
      script_errors++;
    end
  endcase
endtask

typedef string words_t [$];

function automatic words_t split(string line);
  words_t words;
  string word = "";
  for (int i = 0; i < line.len(); i++) begin
    if (line[i] == "#") break;
    if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
      if (word.len() != 0) words.push_back(word);
      word = "";
    end else word = {word, string'(line[i])};
  end
  if (word.len() != 0) words.push_back(word);
  return words;
endfunction

task automatic run_scenario();
  string path;
  int file;
  string line;
  real at_ms;
  words_t words;
  if (!$value$plusargs("case=%s", path)) begin
    $display("FAIL no +case=FILE given");
    script_errors++;
    return;
  end
  file = $fopen(path, "r");
  if (file == 0) begin
    $display("FAIL cannot open %s", path);
    script_errors++;
    return;
  end
  while (!$feof(file) && !scenario_done) begin
    if ($fgets(line, file) == 0) break;
    words = split(line);
    if (words.size() == 0) continue;
    if (words.size() < 2 || words[0].atoreal() < 0.0) begin
      $display("script: cannot read line: %s", line);
      script_errors++;
      continue;
    end
    at_ms = words[0].atoreal();
    while (words.size() < 6) words.push_back("");
    if (at_ms * 1.0e6 > $realtime) #(at_ms * 1.0e6 - $realtime);
    $display("%0.3f ms: %s", $realtime / 1.0e6, line.substr(0, line.len() - 2));
    run_command(words[1], words[2], words[3], words[4], words[5]);
  end
  $fclose(file);
  if (!scenario_done) begin
    $display("script: no end command");
    script_errors++;
  end
endtask

// VERDICT
function automatic int report(int link_errors);
  int failures = script_errors;
  for (int d = 0; d < 2; d++)
    for (int c = 0; c < 16; c++) begin
      $display("%s", sink_summary[d][c]);
      if (sink_violations[d][c] != 0) begin
        $display("FAIL %s direction circuit %0d: %0d violations, first %s", d ? "B-to-A" : "A-to-B", c,
                 sink_violations[d][c], sink_first_violation[d][c]);
        failures++;
      end
    end
  $display("%s", modem.summary(0));
  $display("%s", modem.summary(1));
  $display("%s", modem.from_a.summary());
  $display("%s", modem.from_b.summary());
  if (modem.violations != 0) begin
    $display("FAIL modem: %0d violations, first %s", modem.violations, modem.first_violation);
    failures++;
  end
  if (link_errors != 0) begin
    $display("FAIL %0d errors on the images' transmit lanes", link_errors);
    failures++;
  end
  for (int e = 0; e < 2; e++)
    if (expected_switches[e] >= 0 && modem.switches[e] != expected_switches[e]) begin
      $display("FAIL image %s took %0d profile switches, expected %0d", e ? "B" : "A", modem.switches[e],
               expected_switches[e]);
      failures++;
    end
  for (int e = 0; e < 2; e++)
    if (expected_rejects[e] >= 0 && modem.rejects[e] != expected_rejects[e]) begin
      $display("FAIL modem %s saw %0d rejects, expected %0d", e ? "B" : "A", modem.rejects[e], expected_rejects[e]);
      failures++;
    end
  return failures;
endfunction

  // LINES
  for (genvar c = 0; c < 16; c++) begin : line
    tb_line #(.CIRCUIT(c), .MODE(LINE_MODE[c]), .OFFSET_PPM(source_ppm(c, 0)),
              .DRIFT_PPM_PER_S(source_drift(c, 0)), .SEED(23'h1 + 23'(c) * 23'h2F1))
      a_to_b (.rclk(a_rclk[c]), .rdata(a_rdata[c]), .tclk(b_tclk[c]), .tdata(b_tdata[c]));
    tb_line #(.CIRCUIT(c), .MODE(LINE_MODE[c]), .OFFSET_PPM(source_ppm(c, 1)),
              .DRIFT_PPM_PER_S(source_drift(c, 1)), .SEED(23'h7F + 23'(c) * 23'h1D3))
      b_to_a (.rclk(b_rclk[c]), .rdata(b_rdata[c]), .tclk(a_tclk[c]), .tdata(a_tdata[c]));

    always @(line_event)
      case (line_command)
        "arm": begin
          a_to_b.arm();
          b_to_a.arm();
        end
        "disarm": begin
          a_to_b.disarm();
          b_to_a.disarm();
        end
        "await_service": begin
          a_to_b.await_service(service_ns);
          b_to_a.await_service(service_ns);
        end
        "allow_errors": begin
          a_to_b.allow_errors(service_ns);
          b_to_a.allow_errors(service_ns);
        end
        "collect": begin
          a_to_b.finish();
          b_to_a.finish();
          sink_summary[0][c] = {"A-to-B ", a_to_b.summary()};
          sink_summary[1][c] = {"B-to-A ", b_to_a.summary()};
          sink_violations[0][c] = a_to_b.violations;
          sink_violations[1][c] = b_to_a.violations;
          sink_first_violation[0][c] = a_to_b.first_violation;
          sink_first_violation[1][c] = b_to_a.first_violation;
        end
        default: ;
      endcase
  end


  // RUN
  // The core clocks are measured from 1 ms on, after the PLLs have locked.
  longint a_edges_at_1ms, b_edges_at_1ms;
  initial begin
    #(1.0e6);
    a_edges_at_1ms = core_edges(0);
    b_edges_at_1ms = core_edges(1);
  end

  initial begin
    int failures;
    real span_s;
    run_scenario();
    span_s = ($realtime - 1.0e6) * 1.0e-9;
    line_command = "collect";
    ->line_event;
    #(1.0);
    failures = report(modem.link_errors());
    image_summaries();
    failures += image_verdicts();
    if (span_s > 0.0)
      $display("core clocks from 1 ms on: A %0.1f ppm, B %0.1f ppm",
               ((core_edges(0) - a_edges_at_1ms) / span_s / 75.0e6 - 1.0) * 1.0e6,
               ((core_edges(1) - b_edges_at_1ms) / span_s / 75.0e6 - 1.0) * 1.0e6);
    $display("simulated %0.3f ms", $realtime / 1.0e6);
    $display("%s %s", failures == 0 ? "PASS" : "FAIL", BENCH);
    $finish;
  end
