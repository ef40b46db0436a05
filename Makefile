ORFS ?= /opt/orfs/flow
WORK ?= build/flow
VARIANT ?= base
# Another ORFS design can be named here, to try a flow script on a small one.
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
DESIGN_NICKNAME ?= bulbul_atw
CPUS ?= 0-7
THREADS ?= 8
# The detailed router runs with this heap library preloaded (scripts/flow_stage.sh)
ROUTER_ALLOCATOR ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 joins it because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ORFS's own Makefile is not safe under a parallel make, which make ci uses.
ORFS_MAKE = taskset -c $(CPUS) $(MAKE) -j1 --no-print-directory -C $(ORFS) \
	DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) \
	WORK_HOME=$(abspath $(WORK)) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

RESULTS = $(WORK)/results/asap7/$(DESIGN_NICKNAME)/$(VARIANT)
OBJECTS = $(WORK)/objects/asap7/$(DESIGN_NICKNAME)/$(VARIANT)
LOGS = $(WORK)/logs/asap7/$(DESIGN_NICKNAME)/$(VARIANT)
REPORTS = $(WORK)/reports/asap7/$(DESIGN_NICKNAME)/$(VARIANT)

# The check runs in the flow's own settings, which ORFS writes to vars.sh, once
# for each mode's SDC. Its arguments are the stage and the database.
CHECK = $(ORFS_MAKE) vars >/dev/null && \
	FLOW_HOME=$(ORFS) bash -c 'source $(OBJECTS)/vars.sh || exit 1; status=0; \
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
	CHECK_STAGE=$(1) CHECK_DB=$(abspath $(2)) CHECK_SDC=$(CURDIR)/$$sdc \
	taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	scripts/check_floorplan.tcl || status=1; done; exit $$status'

CHECK_DB ?= $(RESULTS)/3_place.odb
PICTURE_DB ?= $(RESULTS)/3_place.odb

.PHONY: synth floorplan place cts route finish ci-place check-floorplan picture clean-flow

synth floorplan place cts route finish:
	$(ORFS_MAKE) $@

# Any other ORFS target, such as orfs-do-cts to rerun a stage without its inputs
orfs-%:
	$(ORFS_MAKE) $*

# The flow up to a stage (synth floorplan place cts grt route finish), keeping
# every earlier stage whose inputs have the same content (scripts/flow_stage.sh)
flow-%:
	RESULTS=$(RESULTS) LOGS=$(LOGS) REPORTS=$(REPORTS) THREADS=$(THREADS) \
		ROUTER_ALLOCATOR=$(ROUTER_ALLOCATOR) \
		SETTINGS='DONT_USE=$(DONT_USE)' scripts/flow_stage.sh $* $(ORFS_MAKE)

# Detailed routing in parts of ROUTE_PART_ITER iterations, each saved
# (flow/route_part.tcl). Repeat until it writes 5_2_route.odb, then go on with
# orfs-do-5_3_fillcell.
ROUTE_PART_ITER ?= 3
ROUTE_PART_LAST ?= 0
.PHONY: route-part
route-part:
	$(ORFS_MAKE) vars >/dev/null
	cd $(ORFS) && FLOW_HOME=$(ORFS) ROUTE_PART_ITER=$(ROUTE_PART_ITER) \
		ROUTE_PART_LAST=$(ROUTE_PART_LAST) bash -c \
		'source $(abspath $(OBJECTS))/vars.sh || exit 1; \
		LD_PRELOAD=$(ROUTER_ALLOCATOR) \
		taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) \
		-log $$LOG_DIR/5_2_route_part.log $(CURDIR)/flow/route_part.tcl'

# ECO
# Repair after routing (flow/eco.tcl), from a routed variant into a variant of its
# own. make orfs-do-6_report orfs-do-gds VARIANT=$(ECO_VARIANT) then gives
# 6_final.odb, .v, .def, .spef and .gds.
# New variant, written under WORK
ECO_VARIANT ?= $(VARIANT)_eco
# Routed database, the final one, from which sign-off extracted its SPEF
ECO_DB ?= $(RESULTS)/6_final.odb
# Constraints of that database
ECO_SDC ?= $(RESULTS)/6_final.sdc
# Sign-off's SPEF folder, SS.spef for the slow corner and FF.spef for the fast one (a corner without its file is extracted)
ECO_SPEF_DIR ?= build/signoff/$(VARIANT)/parasitics
# Router report on ECO_DB, whose violation count the incremental route must not exceed
ECO_DRC_REPORT ?= $(firstword $(wildcard $(WORK)/reports/asap7/$(DESIGN_NICKNAME)/$(VARIANT)/5_route*_drc.rpt))
# Further arguments to setup repair (for example -max_iterations 2000)
ECO_SETUP_ARGS ?=
# 1 stops ahead of the incremental route, global and detailed, and writes no database
ECO_REPAIR_ONLY ?= 0
# Full mode: hold margin in ps (empty: the flow's HOLD_SLACK_MARGIN), the
# clock-pin slew bar in ps at the slow corner (empty: 55, flow/eco.tcl) and the
# load slew margin in percent of the slew limit (empty: 20, flow/eco.tcl)
ECO_HOLD_MARGIN ?=
ECO_CLOCK_SLEW_BAR ?=
ECO_LOAD_SLEW_MARGIN ?=
# full: every repair move, then the change routed again; hold: a second round of
# the full mode on a layout that a full round routed, timed on its extracted
# clock nets; vt: threshold-voltage swaps on failing setup paths only, in place,
# with no new route
ECO_MODE ?= full
# Route of the change: all (every signal net again) or changed (the change alone);
# empty: all in the full mode, changed in the hold mode (flow/eco.tcl)
ECO_ROUTE ?=
# Attempts of a changed route that may stop on a pin without access point before
# every net is routed again (empty: 4, flow/eco_route.tcl)
ECO_ROUTE_RETRIES ?=
ECO_RESULTS = $(WORK)/results/asap7/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_OBJECTS = $(WORK)/objects/asap7/$(DESIGN_NICKNAME)/$(ECO_VARIANT)

.PHONY: eco
eco:
	$(MAKE) --no-print-directory orfs-vars VARIANT=$(ECO_VARIANT) >/dev/null
	mkdir -p $(ECO_RESULTS)
	cp $(dir $(ECO_DB))1_2_yosys.v $(dir $(ECO_DB))1_2_yosys.sdc $(ECO_RESULTS)/
	cd $(ORFS) && FLOW_HOME=$(ORFS) bash -c \
		'source $(abspath $(ECO_OBJECTS))/vars.sh || exit 1; \
		export ECO_DB=$(abspath $(ECO_DB)) ECO_SDC=$(abspath $(ECO_SDC)) \
		ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_DRC_REPORT=$(abspath $(ECO_DRC_REPORT)) \
		ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_REPAIR_ONLY=$(ECO_REPAIR_ONLY) \
		ECO_MODE=$(ECO_MODE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_CLOCK_SLEW_BAR=$(ECO_CLOCK_SLEW_BAR) ECO_LOAD_SLEW_MARGIN=$(ECO_LOAD_SLEW_MARGIN) \
		ECO_ROUTE="$(ECO_ROUTE)"; \
		mkdir -p $$LOG_DIR $$REPORTS_DIR; \
		LD_PRELOAD=$(ROUTER_ALLOCATOR) taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) \
		-log $$LOG_DIR/6_eco.log $(CURDIR)/flow/eco.tcl || exit 1; \
		attempt=0; while [ -f $$OBJECTS_DIR/eco_route_$$attempt.odb ]; do \
			ECO_ROUTE_DB=$$OBJECTS_DIR/eco_route_$$attempt.odb ECO_ROUTE_ATTEMPT=$$attempt \
			ECO_ROUTE_RETRIES="$(ECO_ROUTE_RETRIES)" \
			LD_PRELOAD=$(ROUTER_ALLOCATOR) taskset -c $(CPUS) openroad -no_init -no_splash -exit \
			-threads $(THREADS) -log $$LOG_DIR/6_eco_route_$$attempt.log $(CURDIR)/flow/eco.tcl; \
			status=$$?; [ $$status -eq 3 ] || exit $$status; \
			attempt=$$((attempt + 1)); \
		done; \
		[ $$attempt -eq 0 ] || { echo "eco: route attempt $$attempt has no database"; exit 1; }'

# CI stops after global placement, where the scan chains are already stitched.
ci-place:
	$(ORFS_MAKE) floorplan
	$(ORFS_MAKE) $(abspath $(RESULTS))/3_3_place_gp.odb
	$(call CHECK,global,$(RESULTS)/3_3_place_gp.odb)

check-floorplan:
	$(call CHECK,detail,$(CHECK_DB))

# Cells coloured by unit, macros dark blue with their pin edge in yellow.
picture:
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_FILE=$(abspath $(WORK))/place.ppm \
		taskset -c $(CPUS) openroad -no_init -no_splash -exit flow/picture.tcl
	magick $(WORK)/place.ppm $(WORK)/place.png
	rm $(WORK)/place.ppm

clean-flow:
	rm -rf $(RESULTS) $(OBJECTS) $(LOGS) $(REPORTS)

# OWN CHECKS
include scripts/sim.mk
include scripts/physical.mk
OWN_CHECKS = scan-flush reset-xcheck pixel-path check-routed skew design-figures power

# SIGN-OFF
# From a clean checkout: the flow to GDS in its own variant, the sign-off command
# and the project's own checks. A flow stage or sign-off run whose inputs have the
# same content as in an earlier run is kept (scripts/flow_stage.sh), so that the
# run can go on from where an earlier one stopped. The thread count is part of
# those inputs, since the placer and router give other results at another count.
# Every check runs, and the target fails if any did.
SIGNOFF_VARIANT ?= release
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLOW_CPUS ?= 0-13
SIGNOFF_FLOW_THREADS ?= 14
# The project's own checks run beside the sign-off command, on their own cores: the
# command's rtl check alone took 3,738 s of its 63 minutes on the release layout
# (runs/signoff-2.rst).
OWN_CHECK_CPUS ?= 8-14
OWN_CHECK_THREADS ?= 7
# The post-route ECO stages between the flow and sign-off (scripts/eco_stage.sh),
# in order, each from the previous one's layout: vt (threshold-voltage swaps on
# failing setup paths, into variant _eco), full (clock-pin slew, slew,
# capacitance and hold repair with every net routed again, into variant _fix) and
# hold (the same repairs once more, now on the routed clock nets, with the change
# alone routed again, into variant _hold), then vt again (into variant _setup) for
# setup paths that the hold round's buffers and new wires left short. An empty list
# signs off the flow's own layout. Each stage extracts its input itself (no
# sign-off SPEF is read), and its router bar is the violation count of its input's
# last route. SIGNOFF_ECO_SUFFIXES names each stage's variant, one word a mode.
SIGNOFF_ECO_MODES ?= vt full hold vt
SIGNOFF_ECO_SUFFIXES ?= eco fix hold setup
# Bounds the vt stage's setup repair: about a second an iteration at full size,
# judged from the global-route repair (548 iterations of a 984 s stage).
SIGNOFF_ECO_ARGS ?= -max_iterations 1000
# The full and hold stages repair hold to this margin (ps) at the fast corner
SIGNOFF_ECO_HOLD_MARGIN ?= 10
# 1 runs the sign-off command with --record (runs/signoff.csv takes its figures)
SIGNOFF_RECORD ?= 0
SIGNOFF_LAYOUT = $(if $(strip $(SIGNOFF_ECO_MODES)),$(SIGNOFF_VARIANT)_$(word $(words $(SIGNOFF_ECO_MODES)),$(SIGNOFF_ECO_SUFFIXES)),$(SIGNOFF_VARIANT))

.PHONY: signoff signoff-layout signoff-check
# The flow and the ECO stages alone: the layout that the sign-off judges
signoff-layout:
	$(MAKE) flow-finish VARIANT=$(SIGNOFF_VARIANT) CPUS=$(SIGNOFF_FLOW_CPUS) \
		THREADS=$(SIGNOFF_FLOW_THREADS)
	@[ $(words $(SIGNOFF_ECO_MODES)) -eq $(words $(SIGNOFF_ECO_SUFFIXES)) ] || \
		{ echo "SIGNOFF_ECO_MODES and SIGNOFF_ECO_SUFFIXES differ in length"; exit 2; }
	set -- $(SIGNOFF_ECO_SUFFIXES); source=$(SIGNOFF_VARIANT); for mode in $(SIGNOFF_ECO_MODES); do \
		case $$mode in vt|full|hold) target=$(SIGNOFF_VARIANT)_$$1; shift;; \
			*) echo "SIGNOFF_ECO_MODES: no ECO mode $$mode"; exit 2;; esac; \
		bar=$(WORK)/reports/asap7/$(DESIGN_NICKNAME)/$$source/6_eco_drc.rpt; \
		[ -f $$bar ] || bar=$(WORK)/reports/asap7/$(DESIGN_NICKNAME)/$(SIGNOFF_VARIANT)/5_route_drc.rpt; \
		scripts/eco_stage.sh $$source $$target ECO_MODE=$$mode \
			ECO_SETUP_ARGS="$(SIGNOFF_ECO_ARGS)" ECO_HOLD_MARGIN=$(SIGNOFF_ECO_HOLD_MARGIN) \
			ECO_SPEF_DIR=none ECO_DRC_REPORT=$$bar \
			CPUS=$(SIGNOFF_FLOW_CPUS) THREADS=$(SIGNOFF_FLOW_THREADS) || exit 1; \
		source=$$target; \
	done

signoff: signoff-layout
	$(MAKE) --no-print-directory signoff-check

# The sign-off command and the project's own checks on SIGNOFF_LAYOUT as it stands
signoff-check:
	mkdir -p $(dir $(SIGNOFF_OUT)); status=0; \
	SIGNOFF_RECORD=$(SIGNOFF_RECORD) taskset -c $(SIGNOFF_FLOW_CPUS) scripts/signoff_stage.sh \
		$(WORK)/results/asap7/bulbul_atw/$(SIGNOFF_LAYOUT) $(SIGNOFF_OUT) \
		$(SIGNOFF_FLOW_THREADS) $(SIGNOFF_LAYOUT) > $(SIGNOFF_OUT).stage.log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check VARIANT=$(SIGNOFF_LAYOUT) CPUS=$(OWN_CHECK_CPUS) THREADS=$(OWN_CHECK_THREADS) \
			RESET_NETLIST=$(WORK)/results/asap7/bulbul_atw/$(SIGNOFF_VARIANT)/1_2_yosys.v \
			|| { echo "FAIL: $$check"; status=1; }; \
	done; \
	wait $$signoff_pid || { echo "FAIL: signoff"; status=1; }; \
	cat $(SIGNOFF_OUT).stage.log; \
	exit $$status

.PHONY: views
include scripts/views.mk

# CI
# The model, the sign-off groups that need only the sources, and the flow through
# global placement run side by side on separate cores.
SIGNOFF_CPUS ?= 8-14

.PHONY: ci ci-model ci-signoff ci-flow

ci:
	$(MAKE) ci-model
	$(MAKE) bench-assert CPUS=0-7 SIM_THREADS=8
	$(MAKE) -j2 ci-signoff ci-flow

ci-model:
	python3 -m tests.model.selftest
	python3 -m model.make_cases --check

ci-signoff:
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/bulbul_atw.toml \
		--only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci

ci-flow: ci-place
	taskset -c $(CPUS) signoff run signoff/bulbul_atw.toml \
		--early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early
