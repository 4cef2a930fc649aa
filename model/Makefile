ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT := $(ROOT)/build/model
CXX ?= g++
CXXFLAGS := -std=c++17 -O2 -g -Wall -Wextra -Werror -pthread

LIBRARY_SOURCES := $(filter-out $(ROOT)/model/fade_main.cpp $(ROOT)/model/model_test.cpp,$(wildcard $(ROOT)/model/*.cpp))
LIBRARY_OBJECTS := $(patsubst $(ROOT)/model/%.cpp,$(OUT)/%.o,$(LIBRARY_SOURCES))
HEADERS := $(wildcard $(ROOT)/model/*.h)

.PHONY: lib fade test fade-full directed

lib: $(OUT)/libdownpour_model.a

fade: $(OUT)/fade

$(OUT)/%.o: $(ROOT)/model/%.cpp $(HEADERS)
	@mkdir -p $(OUT)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(OUT)/libdownpour_model.a: $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(OUT)/fade: $(OUT)/fade_main.o $(OUT)/libdownpour_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(OUT)/model_test: $(OUT)/model_test.o $(OUT)/libdownpour_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@
