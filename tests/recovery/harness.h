#pragma once

#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "recovery_model.h"

namespace recovery_tests {

// OUTPUT FIELDS

enum class Group { every_cycle, update, tracker };

struct Field {
  const char* name;
  int width;
  bool is_signed;
  Group group;
  uint64_t (*get)(const downpour::RecoveryOutputs&);
  void (*set)(downpour::RecoveryOutputs&, uint64_t);
};

const std::vector<Field>& output_fields();
const Field* find_field(const std::string& name);
std::string format_value(const Field& field, uint64_t value);
bool compared(const Field& field, const downpour::RecoveryOutputs& outputs);
std::string describe_event(uint64_t cycle, const downpour::RecoveryOutputs& outputs);

// STIMULUS SOURCES

struct Stimulus {
  downpour::RecoveryInputs inputs;
  bool reset = false;
};

class Source {
 public:
  virtual ~Source() = default;
  virtual const std::string& name() const = 0;
  virtual bool done() const = 0;
  virtual Stimulus next() = 0;
  virtual void observe(const downpour::RecoveryOutputs& outputs) = 0;
  virtual bool report(std::string& text) const = 0;
  virtual Source* prerequisite() { return nullptr; }  // a run that must pass first, such as a reference
};

std::unique_ptr<Source> named_source(const std::string& name);
std::unique_ptr<Source> case_source(const std::string& path);
bool redefine(const std::string& name, int64_t value);  // changes a name that every case file can use

}  // namespace recovery_tests
