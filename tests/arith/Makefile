BUILD := ../../build/arith
RTL := ../../rtl
THREADS := 4
FAULT := 0

ifeq ($(FAULT),1)
OBJ := $(BUILD)/fault
MUL_SOURCE := $(OBJ)/fwd_fmul.sv
else
OBJ := $(BUILD)/obj
MUL_SOURCE := $(RTL)/fwd_fmul.sv
endif

SOURCES := $(MUL_SOURCE) $(RTL)/fwd_fadd.sv arith_top.sv
HARNESS := harness.cpp reference.cpp reference.h
BINARY := $(OBJ)/Varith_top

VERILATOR_FLAGS := --cc --exe --build -j 4 --top-module arith_top
VERILATOR_FLAGS += -CFLAGS -O2 -CFLAGS -std=c++17 -LDFLAGS -pthread
VERILATOR_FLAGS += -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

.PHONY: all run clean

all: run

run: $(BINARY)
	$(BINARY) $(THREADS)

$(BINARY): $(SOURCES) $(HARNESS) Makefile
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) --Mdir $(abspath $(OBJ)) $(abspath $(SOURCES)) $(abspath harness.cpp reference.cpp)

# FAULT=1 builds a copy of fwd_fmul with the rounding tie sent to odd, which the sweep must catch
$(BUILD)/fault/fwd_fmul.sv: $(RTL)/fwd_fmul.sv
	mkdir -p $(BUILD)/fault
	sed 's/round_high = low\[8\] & (unit_bit/round_high = low[8] \& (~unit_bit/' $< > $@
	! cmp -s $< $@

clean:
	rm -rf $(BUILD)/obj $(BUILD)/fault
