#include <cinttypes>
#include <cstdio>

#include "harness.h"
#include "scenario.h"

namespace recovery_tests {

using downpour::RecoveryOutputs;

namespace {

template <typename T>
uint64_t raw(T value) {
  return static_cast<uint64_t>(static_cast<int64_t>(value));
}

template <>
uint64_t raw(uint64_t value) {
  return value;
}

}  // namespace

// OUTPUT FIELDS

#define FIELD(member, width, is_signed, group)                                                   \
  Field {                                                                                        \
    #member, width, is_signed, Group::group, [](const RecoveryOutputs& o) { return raw(o.member); }, \
        [](RecoveryOutputs& o, uint64_t v) { o.member = static_cast<decltype(o.member)>(v); }    \
  }

const std::vector<Field>& output_fields() {
  static const std::vector<Field> fields = {
      FIELD(tick, 32, false, every_cycle),
      FIELD(tclk, 16, false, every_cycle),
      FIELD(tdata, 16, false, every_cycle),
      FIELD(lof, 1, false, every_cycle),
      FIELD(locked, 1, false, every_cycle),
      FIELD(upd_valid, 1, false, every_cycle),
      FIELD(trk_valid, 1, false, every_cycle),
      FIELD(upd_circuit, 4, false, update),
      FIELD(upd_frame, 32, false, update),
      FIELD(upd_kind, 2, false, update),
      FIELD(upd_error, 32, true, update),
      FIELD(upd_integral, 32, true, update),
      FIELD(upd_freq, 32, false, update),
      FIELD(upd_base, 20, false, update),
      FIELD(upd_gear, 1, false, update),
      FIELD(upd_ais, 1, false, update),
      FIELD(upd_slip, 1, false, update),
      FIELD(trk_frame, 32, false, tracker),
      FIELD(trk_code, 3, false, tracker),
      FIELD(trk_residual, 32, true, tracker),
      FIELD(trk_instant, 56, false, tracker),
      FIELD(trk_period, 38, false, tracker),
      FIELD(trk_offset, 32, true, tracker),
  };
  return fields;
}

#undef FIELD

const Field* find_field(const std::string& name) {
  for (const Field& field : output_fields())
    if (name == field.name) return &field;
  return nullptr;
}

std::string format_value(const Field& field, uint64_t value) {
  char text[64];
  if (field.is_signed)
    std::snprintf(text, sizeof text, "%" PRId64, static_cast<int64_t>(value));
  else if (field.width <= 4)
    std::snprintf(text, sizeof text, "%" PRIu64, value);
  else
    std::snprintf(text, sizeof text, "0x%" PRIx64 " (%" PRIu64 ")", value, value);
  return text;
}

bool compared(const Field& field, const RecoveryOutputs& outputs) {
  switch (field.group) {
    case Group::update: return outputs.upd_valid;
    case Group::tracker: return outputs.trk_valid;
    default: return true;
  }
}

std::string describe_event(uint64_t cycle, const RecoveryOutputs& o) {
  char text[320];
  int length = std::snprintf(text, sizeof text, "cycle %" PRIu64 " tick %u", cycle, o.tick);
  if (o.upd_valid)
    length += std::snprintf(text + length, sizeof text - length,
                            " upd circuit %u frame %u kind %u error %d integral %d freq %u base %u gear %d ais %d slip %d",
                            o.upd_circuit, o.upd_frame, o.upd_kind, o.upd_error, o.upd_integral, o.upd_freq,
                            o.upd_base, o.upd_gear, o.upd_ais, o.upd_slip);
  if (o.trk_valid)
    length += std::snprintf(text + length, sizeof text - length,
                            " trk frame %u code %u residual %d instant 0x%014" PRIx64 " period 0x%010" PRIx64
                            " offset %d",
                            o.trk_frame, o.trk_code, o.trk_residual, o.trk_instant, o.trk_period, o.trk_offset);
  if (o.lof) std::snprintf(text + length, sizeof text - length, " lof");
  return text;
}

// NAMED SCENARIOS

namespace {

class NamedSource : public Source {
 public:
  NamedSource(const std::string& name, const downpour::ScenarioConfig& config, bool is_reference = false)
      : name_(name), scenario_(config) {
    if (config.check_phase && !is_reference)
      reference_ = std::make_unique<NamedSource>(name + "-reference", downpour::Scenario::reference(config), true);
  }

  const std::string& name() const override { return name_; }
  bool done() const override { return scenario_.done(); }
  Stimulus next() override { return {scenario_.next(), false}; }
  void observe(const RecoveryOutputs& outputs) override { scenario_.observe(outputs); }
  Source* prerequisite() override { return reference_.get(); }

  bool report(std::string& text) const override {
    downpour::ScenarioReport report = reference_ ? scenario_.report(&reference_->scenario_) : scenario_.report();
    text = report.text;
    return report.pass;
  }

 private:
  std::string name_;
  downpour::Scenario scenario_;
  std::unique_ptr<NamedSource> reference_;
};

}  // namespace

std::unique_ptr<Source> named_source(const std::string& name) {
  return std::make_unique<NamedSource>(name, downpour::Scenario::named(name));
}

}  // namespace recovery_tests
