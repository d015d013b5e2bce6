BUILD ?= ../build/tb/refmodel
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -g

.PHONY: test clean

test: $(BUILD)/test_model
	$(BUILD)/test_model

$(BUILD)/test_model: test_model.cpp model.cpp model.hpp frame.hpp
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ test_model.cpp model.cpp

clean:
	rm -rf $(BUILD)
