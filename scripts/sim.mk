WORK ?= build/flow
VARIANT ?= base

SIM_DIR ?= build/sim
SIM_CPUS ?= $(or $(CPUS),0-1)
SIM_THREADS ?= 2
SIM_RESULTS = $(WORK)/results/asap7/bulbul_atw/$(VARIANT)

# The scan flush needs the stitched chains, so it reads the routed netlist. The
# reset check reads the synthesized one, as the sign-off configuration does.
SCAN_NETLIST ?= $(SIM_RESULTS)/6_final.v
SCAN_SIMULATOR ?= icarus
RESET_NETLIST ?= $(SIM_RESULTS)/1_2_yosys.v
RESET_OPTIONS ?=
PIXEL_CASE ?= tests/cases/workload

.PHONY: scan-flush reset-xcheck pixel-path bench-assert

scan-flush:
	taskset -c $(SIM_CPUS) python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) \
		--simulator $(SCAN_SIMULATOR) --threads $(SIM_THREADS) --work $(SIM_DIR)/scan/$(VARIANT)

reset-xcheck:
	taskset -c $(SIM_CPUS) python3 scripts/reset_xcheck.py --netlist $(RESET_NETLIST) \
		$(RESET_OPTIONS) --work $(SIM_DIR)/reset/$(VARIANT)

pixel-path:
	taskset -c $(SIM_CPUS) python3 scripts/pixel_path.py --case $(PIXEL_CASE) \
		--threads $(SIM_THREADS) --work $(SIM_DIR)/pixel_path

# The top-level bench's runs with the RTL's assertions on (Verilator --assert),
# which the sign-off command's bench build leaves off.
bench-assert:
	taskset -c $(SIM_CPUS) python3 scripts/bench_assert.py --threads $(SIM_THREADS) \
		--work $(SIM_DIR)/bench_assert
