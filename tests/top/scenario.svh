// Scenario runner shared by the top-level testbenches. The including module provides the modem
// (tb_modem modem), the sink arrays through sink_violations and sink_summary, and image_command.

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
    "reject": modem.reject_next[end_index(first)] = 1;
    "link_down": modem.link_down();
    "link_up": modem.link_up();
    "clock_stop": modem.stop_clock(end_index(first), 1);
    "clock_start": modem.stop_clock(end_index(first), 0);
    "expect_switches": expected_switches[end_index(first)] = second.atoi();
    "image": image_command(first, second, third);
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
  return failures;
endfunction
