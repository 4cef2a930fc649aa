#include <algorithm>
#include <cctype>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

#include "harness.h"

namespace recovery_tests {

using downpour::RecoveryInputs;
using downpour::RecoveryOutputs;

namespace {

constexpr int64_t nominal_bits[2] = {256, 193};  // E1, DS1

// Names every case can use without a let line. The input stages delay every input by lag cycles.
std::map<std::string, int64_t> builtin_names = {
    {"lag", 3},
    {"tracked", 0},  {"window", 1},  {"closed", 2},   {"outlier", 3},   {"early", 4},
    {"stale", 5},    {"anchor", 6},  {"filter", 0},   {"recenter", 1},  {"hold", 2},
    {"disabled", 3}, {"frame", 9375}, {"f_e1", 117281240}, {"f_ds1", 88419060},
};

struct Pulses {
  bool frame = false, announce = false, land = false, write = false, reset = false;
  uint32_t frame_number = 0, frame_stamp = 0, switch_frame = 0, land_frame = 0;
  uint8_t circuit = 0, data = 0, count = 0;
  int link_down = -1, mode = -1, enable = -1;  // -1 keeps the level
};

struct Condition {
  const Field* field;
  int bit;  // -1 for the whole field
  enum { equal, differ, below, above } relation;
  int64_t value;
};

struct Expectation {
  int line;
  std::string text;
  uint64_t from, to;
  enum { exactly, at_least, every } rule;
  uint64_t count;
  std::vector<Condition> conditions;
  uint64_t seen = 0;
};

struct Stream {
  int line;
  int64_t first = 0, count = 0, start = 0, period = 9375, header = 40, land = 6000, bits = -1;
  int64_t circuits = 0xFFFF, seed = 1;
  std::vector<int64_t> drops;
  std::vector<std::pair<int64_t, int64_t>> shifts, skews;
  std::vector<std::vector<int64_t>> jitters;
};

bool reached(int64_t frame, int64_t mark) { return static_cast<int32_t>(static_cast<uint32_t>(frame - mark)) >= 0; }

std::vector<std::string> split(const std::string& text, char separator) {
  std::vector<std::string> parts;
  std::stringstream stream(text);
  for (std::string part; std::getline(stream, part, separator);) parts.push_back(part);
  return parts;
}

class CaseFile : public Source {
 public:
  explicit CaseFile(const std::string& path) : path_(path) {
    size_t slash = path.find_last_of('/');
    name_ = path.substr(slash == std::string::npos ? 0 : slash + 1);
    std::ifstream file(path);
    if (!file) throw std::runtime_error(path + ": cannot open");
    parse(file);
  }

  const std::string& name() const override { return name_; }
  bool done() const override { return cycle_ >= length_; }

  Stimulus next() override {
    Stimulus stimulus;
    uint64_t cycle = cycle_++;
    if (cursor_ != cycles_.end() && cursor_->first == cycle) {
      const Pulses& pulses = cursor_++->second;
      if (pulses.link_down >= 0) levels_.link_down = pulses.link_down;
      if (pulses.mode >= 0) levels_.mode = pulses.mode;
      if (pulses.enable >= 0) levels_.enable = pulses.enable;
      stimulus.inputs = levels_;
      RecoveryInputs& in = stimulus.inputs;
      in.frame_valid = pulses.frame;
      in.frame_number = pulses.frame_number;
      in.frame_stamp = pulses.frame_stamp;
      in.switch_valid = pulses.announce;
      in.switch_frame = pulses.switch_frame;
      in.land_valid = pulses.land;
      in.land_frame = pulses.land_frame;
      in.wr_valid = pulses.write;
      in.wr_circuit = pulses.circuit;
      in.wr_data = pulses.data;
      in.wr_count = pulses.count;
      stimulus.reset = pulses.reset;
    } else {
      stimulus.inputs = levels_;
    }
    return stimulus;
  }

  void observe(const RecoveryOutputs& outputs) override {
    uint64_t cycle = cycle_ - 1;
    for (Expectation& expectation : expectations_) {
      if (cycle < expectation.from || cycle > expectation.to) continue;
      bool match = std::all_of(expectation.conditions.begin(), expectation.conditions.end(),
                               [&](const Condition& condition) { return holds(condition, outputs); });
      expectation.seen += match;
    }
  }

  bool report(std::string& text) const override {
    bool pass = true;
    for (const Expectation& expectation : expectations_) {
      uint64_t span = expectation.to - expectation.from + 1;
      bool met = expectation.rule == Expectation::exactly    ? expectation.seen == expectation.count
                 : expectation.rule == Expectation::at_least ? expectation.seen >= expectation.count
                                                              : expectation.seen == span;
      char line[96];
      std::snprintf(line, sizeof line, "%s %s:%d seen in %llu of %llu cycles: ", met ? "met   " : "MISSED",
                    name_.c_str(), expectation.line, static_cast<unsigned long long>(expectation.seen),
                    static_cast<unsigned long long>(span));
      text += line + expectation.text + "\n";
      pass = pass && met;
    }
    if (expectations_.empty()) {
      text += "MISSED " + name_ + ": the case has no expectation\n";
      pass = false;
    }
    return pass;
  }

 private:
  [[noreturn]] void fail(int line, const std::string& message) const {
    throw std::runtime_error(path_ + ":" + std::to_string(line) + ": " + message);
  }

  // EXPRESSIONS

  int64_t evaluate(const std::string& text, int line) const {
    size_t position = 0;
    int64_t value = sum(text, position, line);
    if (position != text.size()) fail(line, "cannot read expression '" + text + "'");
    return value;
  }

  int64_t sum(const std::string& text, size_t& position, int line) const {
    int64_t value = product(text, position, line);
    while (position < text.size() && (text[position] == '+' || text[position] == '-')) {
      char operation = text[position++];
      int64_t right = product(text, position, line);
      value = operation == '+' ? value + right : value - right;
    }
    return value;
  }

  int64_t product(const std::string& text, size_t& position, int line) const {
    int64_t value = factor(text, position, line);
    while (position < text.size() && (text[position] == '*' || text[position] == '/')) {
      char operation = text[position++];
      int64_t right = factor(text, position, line);
      if (operation == '/' && right == 0) fail(line, "division by zero in '" + text + "'");
      value = operation == '*' ? value * right : value / right;
    }
    return value;
  }

  int64_t factor(const std::string& text, size_t& position, int line) const {
    if (position >= text.size()) fail(line, "expression '" + text + "' ends early");
    char head = text[position];
    if (head == '-') {
      ++position;
      return -factor(text, position, line);
    }
    if (head == '(') {
      ++position;
      int64_t value = sum(text, position, line);
      if (position >= text.size() || text[position] != ')') fail(line, "unbalanced '(' in '" + text + "'");
      ++position;
      return value;
    }
    size_t begin = position;
    while (position < text.size() && (std::isalnum(static_cast<unsigned char>(text[position])) || text[position] == '_'))
      ++position;
    std::string word = text.substr(begin, position - begin);
    if (word.empty()) fail(line, "cannot read expression '" + text + "'");
    if (std::isdigit(static_cast<unsigned char>(word[0]))) {
      size_t used = 0;
      int64_t value = 0;
      try {
        value = std::stoll(word, &used, 0);
      } catch (const std::exception&) {
        used = 0;
      }
      if (used != word.size()) fail(line, "bad number '" + word + "'");
      return value;
    }
    auto found = names_.find(word);
    if (found == names_.end()) fail(line, "unknown name '" + word + "'");
    return found->second;
  }

  // PARSING

  void parse(std::istream& file) {
    names_ = builtin_names;
    std::vector<Stream> streams;
    std::vector<std::pair<int64_t, int64_t>> resets;
    bool have_length = false;
    int line = 0;
    for (std::string text; std::getline(file, text);) {
      ++line;
      text = text.substr(0, text.find('#'));
      std::istringstream words_in(text);
      std::vector<std::string> words;
      for (std::string word; words_in >> word;) words.push_back(word);
      if (words.empty()) continue;
      const std::string& command = words[0];

      if (command == "let" && words.size() == 4 && words[2] == "=") {
        if (names_.count(words[1])) fail(line, "name '" + words[1] + "' is already defined");
        names_[words[1]] = evaluate(words[3], line);
      } else if (command == "length" && words.size() == 2) {
        length_ = evaluate(words[1], line);
        have_length = true;
      } else if (command == "mode" && words.size() == 2) {
        levels_.mode = evaluate(words[1], line);
      } else if (command == "enable" && words.size() == 2) {
        levels_.enable = evaluate(words[1], line);
      } else if (command == "at" && words.size() >= 3) {
        parse_event(words, line, resets);
      } else if (command == "stream") {
        streams.push_back(parse_stream(words, line));
      } else if (command == "expect" && words.size() >= 5) {
        expectations_.push_back(parse_expectation(words, line, text));
      } else {
        fail(line, "cannot read '" + text + "'");
      }
    }
    if (!have_length) fail(line, "no length line");

    for (const Stream& stream : streams) expand(stream, resets);
    for (Expectation& expectation : expectations_) {
      if (expectation.to == UINT64_MAX) expectation.to = length_ - 1;
      if (expectation.from > expectation.to || expectation.to >= length_)
        fail(expectation.line, "cycle range outside the case");
      if (expectation.rule == Expectation::exactly && expectation.count > expectation.to - expectation.from + 1)
        fail(expectation.line, "count larger than the range");
    }
    if (!cycles_.empty() && cycles_.rbegin()->first >= length_)
      fail(line, "an input falls at cycle " + std::to_string(cycles_.rbegin()->first) + ", after the case ends");
    cursor_ = cycles_.begin();
  }

  Pulses& at(int64_t cycle, int line) {
    if (cycle < 0) fail(line, "negative cycle");
    return cycles_[cycle];
  }

  Pulses& claim(int64_t cycle, int line, bool Pulses::*pulse, const char* what) {
    Pulses& pulses = at(cycle, line);
    if (pulses.*pulse) fail(line, std::string("two ") + what + " in one cycle");
    pulses.*pulse = true;
    return pulses;
  }

  void parse_event(const std::vector<std::string>& words, int line,
                   std::vector<std::pair<int64_t, int64_t>>& resets) {
    int64_t cycle = evaluate(words[1], line);
    const std::string& kind = words[2];
    std::vector<int64_t> values;
    for (size_t index = 3; index < words.size(); ++index) values.push_back(evaluate(words[index], line));
    auto expect_values = [&](size_t count) {
      if (values.size() != count) fail(line, "'" + kind + "' takes " + std::to_string(count) + " values");
    };

    if (kind == "frame") {
      expect_values(2);
      Pulses& pulses = claim(cycle, line, &Pulses::frame, "frames");
      pulses.frame_number = values[0];
      pulses.frame_stamp = values[1];
    } else if (kind == "switch") {
      expect_values(1);
      claim(cycle, line, &Pulses::announce, "announcements").switch_frame = values[0];
    } else if (kind == "land") {
      expect_values(1);
      claim(cycle, line, &Pulses::land, "landings").land_frame = values[0];
    } else if (kind == "write") {
      expect_values(3);
      if (values[0] < 0 || values[0] > 15 || values[2] < 0 || values[2] > 15) fail(line, "bad write");
      Pulses& pulses = claim(cycle, line, &Pulses::write, "writes");
      pulses.circuit = values[0];
      pulses.data = values[1];
      pulses.count = values[2];
    } else if (kind == "burst") {
      expect_values(2);
      if (values[0] < 0 || values[0] > 15 || values[1] < 1) fail(line, "bad burst");
      int64_t next = cycle;
      for (int64_t bits = values[1]; bits > 0; bits -= 8)
        next = place_write(next, values[0], 0x5A, std::min<int64_t>(bits, 8)) + 1;
    } else if (kind == "link_down") {
      expect_values(1);
      at(cycle, line).link_down = values[0] != 0;
    } else if (kind == "mode") {
      expect_values(1);
      at(cycle, line).mode = values[0] & 0xFFFF;
    } else if (kind == "enable") {
      expect_values(1);
      at(cycle, line).enable = values[0] & 0xFFFF;
    } else if (kind == "reset") {
      expect_values(1);
      if (values[0] < 1) fail(line, "a reset lasts at least one cycle");
      for (int64_t offset = 0; offset < values[0]; ++offset) at(cycle + offset, line).reset = true;
      resets.emplace_back(cycle, cycle + values[0]);
    } else {
      fail(line, "unknown event '" + kind + "'");
    }
  }

  Stream parse_stream(const std::vector<std::string>& words, int line) {
    Stream stream;
    stream.line = line;
    bool have_count = false, have_start = false;
    for (size_t index = 1; index < words.size(); ++index) {
      size_t equals = words[index].find('=');
      if (equals == std::string::npos) fail(line, "stream setting '" + words[index] + "' has no '='");
      std::string key = words[index].substr(0, equals);
      std::vector<int64_t> values;
      for (const std::string& part : split(words[index].substr(equals + 1), ':')) values.push_back(evaluate(part, line));
      auto single = [&]() {
        if (values.size() != 1) fail(line, "stream setting '" + key + "' takes one value");
        return values[0];
      };

      if (key == "first") stream.first = single();
      else if (key == "count") stream.count = single(), have_count = true;
      else if (key == "start") stream.start = single(), have_start = true;
      else if (key == "period") stream.period = single();
      else if (key == "header") stream.header = single();
      else if (key == "land") stream.land = single();
      else if (key == "bits") stream.bits = single();
      else if (key == "circuits") stream.circuits = single();
      else if (key == "seed") stream.seed = single();
      else if (key == "drop") stream.drops.push_back(single());
      else if (key == "shift" && values.size() == 2) stream.shifts.emplace_back(values[0], values[1]);
      else if (key == "skew" && values.size() == 2) stream.skews.emplace_back(values[0], values[1]);
      else if (key == "jitter" && values.size() == 3) stream.jitters.push_back(values);
      else fail(line, "unknown stream setting '" + words[index] + "'");
    }
    if (!have_count || !have_start) fail(line, "a stream needs count and start");
    if (stream.header < 0 || stream.period < 1) fail(line, "bad stream timing");
    return stream;
  }

  Expectation parse_expectation(const std::vector<std::string>& words, int line, const std::string& text) {
    Expectation expectation;
    expectation.line = line;
    expectation.text = text.substr(text.find_first_not_of(" \t"));
    expectation.text = expectation.text.substr(0, expectation.text.find_last_not_of(" \t") + 1);
    expectation.from = evaluate(words[1], line);
    expectation.to = words[2] == "end" ? UINT64_MAX : evaluate(words[2], line);
    const std::string& rule = words[3];
    if (rule == "all") {
      expectation.rule = Expectation::every;
      expectation.count = 0;
    } else if (rule.back() == '+') {
      expectation.rule = Expectation::at_least;
      expectation.count = evaluate(rule.substr(0, rule.size() - 1), line);
    } else {
      expectation.rule = Expectation::exactly;
      expectation.count = evaluate(rule, line);
    }
    for (size_t index = 4; index < words.size(); ++index)
      expectation.conditions.push_back(parse_condition(words[index], line));
    return expectation;
  }

  Condition parse_condition(const std::string& word, int line) const {
    size_t mark = word.find_first_of("=<>!");
    if (mark == std::string::npos || mark == 0) fail(line, "condition '" + word + "' has no relation");
    Condition condition;
    size_t value_at = mark + 1;
    switch (word[mark]) {
      case '=': condition.relation = Condition::equal; break;
      case '<': condition.relation = Condition::below; break;
      case '>': condition.relation = Condition::above; break;
      default:
        if (word.compare(mark, 2, "!=") != 0) fail(line, "condition '" + word + "' has no relation");
        condition.relation = Condition::differ;
        value_at = mark + 2;
    }

    std::string left = word.substr(0, mark);
    condition.bit = -1;
    size_t bracket = left.find('[');
    if (bracket != std::string::npos) {
      if (left.back() != ']') fail(line, "bad bit select in '" + word + "'");
      condition.bit = evaluate(left.substr(bracket + 1, left.size() - bracket - 2), line);
      left = left.substr(0, bracket);
    }
    condition.field = find_field(left);
    if (!condition.field) fail(line, "unknown output '" + left + "'");
    if (condition.bit >= condition.field->width) fail(line, "bit " + std::to_string(condition.bit) + " is outside " + left);
    condition.value = evaluate(word.substr(value_at), line);
    return condition;
  }

  // Signed fields compare as signed numbers, the others and single bits as unsigned ones.
  static bool holds(const Condition& condition, const RecoveryOutputs& outputs) {
    uint64_t raw = condition.field->get(outputs);
    int64_t value = condition.bit >= 0 ? (raw >> condition.bit) & 1 : static_cast<int64_t>(raw);
    switch (condition.relation) {
      case Condition::equal: return value == condition.value;
      case Condition::differ: return value != condition.value;
      case Condition::below: return value < condition.value;
      default: return value > condition.value;
    }
  }

  // STREAMS

  // Places a write in the first free cycle from the one asked for, so explicit writes keep their cycles.
  int64_t place_write(int64_t cycle, uint8_t circuit, uint8_t data, uint8_t count) {
    while (cycles_[cycle].write) ++cycle;
    Pulses& pulses = cycles_[cycle];
    pulses.write = true;
    pulses.circuit = circuit;
    pulses.data = data;
    pulses.count = count;
    return cycle;
  }

  void expand(const Stream& stream, const std::vector<std::pair<int64_t, int64_t>>& resets) {
    uint32_t random = static_cast<uint32_t>(stream.seed) | 1;
    for (int64_t step = 0; step < stream.count; ++step) {
      int64_t number = stream.first + step;
      if (std::find(stream.drops.begin(), stream.drops.end(), number) != stream.drops.end()) continue;

      int64_t stamp = stream.start + step * stream.period;
      for (const auto& [mark, delta] : stream.shifts)
        if (reached(number, mark)) stamp += delta;
      for (const auto& jitter : stream.jitters)
        if (reached(number, jitter[0]) && reached(jitter[1], number) && ((number - jitter[0]) & 1)) stamp += jitter[2];

      // The stamp is a tick, which restarts when a reset ends.
      int64_t epoch = 0;
      for (const auto& [begin, end] : resets)
        if (end <= stamp) epoch = std::max(epoch, end);

      int64_t arrival = stamp + stream.header;
      Pulses& pulses = claim(arrival, stream.line, &Pulses::frame, "frames");
      pulses.frame_number = static_cast<uint32_t>(number);
      pulses.frame_stamp = static_cast<uint32_t>(stamp - epoch);
      for (const auto& [mark, delta] : stream.skews)
        if (reached(number, mark)) pulses.frame_stamp += static_cast<uint32_t>(delta);

      // Nominal counts follow the mode driven at the frame's arrival.
      int mode = levels_.mode;
      for (auto it = cycles_.begin(); it != cycles_.end() && it->first <= static_cast<uint64_t>(arrival); ++it)
        if (it->second.mode >= 0) mode = it->second.mode;

      int64_t cycle = arrival + 1;
      for (int circuit = 0; circuit < 16; ++circuit) {
        if (!((stream.circuits >> circuit) & 1)) continue;
        int64_t bits = stream.bits >= 0 ? stream.bits : nominal_bits[(mode >> circuit) & 1];
        for (; bits > 0; bits -= 8) {
          random = random * 1664525u + 1013904223u;
          cycle = place_write(cycle, circuit, random >> 24, std::min<int64_t>(bits, 8)) + 1;
        }
      }

      if (stream.land < 0) continue;
      int64_t landing = stamp + stream.land;
      if (landing < cycle) fail(stream.line, "frame " + std::to_string(number) + " lands before its writes end");
      claim(landing, stream.line, &Pulses::land, "landings").land_frame = static_cast<uint32_t>(number);
    }
  }

  std::string path_, name_;
  std::map<std::string, int64_t> names_;
  std::map<uint64_t, Pulses> cycles_;
  std::map<uint64_t, Pulses>::const_iterator cursor_;
  std::vector<Expectation> expectations_;
  RecoveryInputs levels_;
  uint64_t length_ = 0, cycle_ = 0;
};

}  // namespace

std::unique_ptr<Source> case_source(const std::string& path) { return std::make_unique<CaseFile>(path); }

bool redefine(const std::string& name, int64_t value) {
  auto found = builtin_names.find(name);
  if (found == builtin_names.end()) return false;
  found->second = value;
  return true;
}

}  // namespace recovery_tests
