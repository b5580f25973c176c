PYTHON           ?= python3
VERILATOR        ?= verilator
MODEL_BUILD      ?= $(or $(BUILD),build)/model
MODEL_CPUS       ?= 0-3
MODEL_ICG_CELL   ?= $(shell sed -n 's/^ *\(ICG[A-Za-z0-9_]*\) .*/\1/p' rtl/fsched_clock_gate.sv)

# The class count of the build reaches the model through the environment, and its vectors have a folder of
# their own beside the two-class ones.
MODEL_CLASSES    := $(patsubst FSCHED_NUM_CLASSES=%,%,$(filter FSCHED_NUM_CLASSES=%,$(RTL_DEFINES)))
MODEL_ENV        := $(MODEL_CLASSES:%=FSCHED_NUM_CLASSES=%)
MODEL_CASES      := tests/cases$(MODEL_CLASSES:%=/c%)

MODEL_TILE_CASES := $(sort $(wildcard $(MODEL_CASES)/tile_*.vec))
MODEL_TILE_BENCH := $(MODEL_BUILD)/tile_vec/Vfsched_tile_vec_tb
MODEL_ICG        := $(MODEL_BUILD)/cells/$(MODEL_ICG_CELL).sv

.PHONY: model-test vectors tile-vectors

# REFERENCE MODEL
model-test:
	cd model && $(MODEL_ENV) taskset -c $(MODEL_CPUS) $(PYTHON) -m pytest -q -p no:cacheprovider test_model.py

vectors:
	$(MODEL_ENV) $(PYTHON) model/gen_tile_vectors.py --out $(MODEL_CASES)

# TILE AGAINST THE VECTORS
# The kit's own cell model relies on timing checks that Verilator does not run, so a
# latch-and-AND model of the clock gate is written into the build folder instead.
$(MODEL_ICG):
	$(if $(MODEL_ICG_CELL),,$(error no clock gate cell found in rtl/fsched_clock_gate.sv))
	mkdir -p $(@D)
	printf '%s\n' \
	  'module $(MODEL_ICG_CELL) (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

$(MODEL_TILE_BENCH): tb/fsched_tile_vec_tb.sv $(wildcard rtl/*.sv) $(MODEL_ICG)
	taskset -c $(MODEL_CPUS) $(VERILATOR) --binary --timing --timescale 1ns/1ps -j 4 \
	  --top-module fsched_tile_vec_tb -Mdir $(MODEL_BUILD)/tile_vec -y rtl $(RTL_DEFINES:%=+define+%) \
	  $(MODEL_ICG) rtl/fsched_pkg.sv rtl/fsched_tile.sv tb/fsched_tile_vec_tb.sv

tile-vectors: $(MODEL_TILE_BENCH)
	$(if $(MODEL_TILE_CASES),,$(error no tile vectors in $(MODEL_CASES), run make vectors$(VARIANT:%=-%)))
	@status=0; \
	for file in $(MODEL_TILE_CASES); do \
	  taskset -c $(MODEL_CPUS) $(MODEL_TILE_BENCH) +vectors=$$file || status=1; \
	done; \
	exit $$status
