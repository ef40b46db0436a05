# VIEWS
# The views that chip integration needs, built from the signed-off routed layout
# into build/views/LAYOUT/ (scripts/views/build.sh): the flow's GDS and final
# netlist, the netlist with power pins, the abstract LEF, Liberty models at SS
# and FF in mode func, sign-off's SPEF at each of its corners, and an SDC for
# each mode with the specification's budgets, drivers and loads. Each view is
# read back and checked; the target fails on a missing input or a view that is
# not written, empty or fails its check.
# The layout, by default the one that make signoff judges
VIEWS_LAYOUT ?= $(SIGNOFF_LAYOUT)
VIEWS_RESULTS ?= $(WORK)/results/asap7/$(DESIGN_NICKNAME)/$(VIEWS_LAYOUT)
# The flow's settings of that variant (libraries, technology LEF); written by
# make orfs-vars when absent and the layout is there
VIEWS_VARS ?= $(WORK)/objects/asap7/$(DESIGN_NICKNAME)/$(VIEWS_LAYOUT)/vars.sh
# Sign-off's output on that layout: its report and parasitics/CORNER.spef
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_OUT ?= build/views/$(VIEWS_LAYOUT)
# Liberty models: slow corner first, fast last, one session each, in one mode
VIEWS_LIB_CORNERS ?= SS FF
VIEWS_LIB_MODE ?= func
# Sign-off's corners, for the SPEF and the SDC's reference pins
VIEWS_SPEF_CORNERS ?= SS TT FF
VIEWS_MODES ?= func shift
VIEWS_CPUS ?= 12-13
VIEWS_THREADS ?= 2

views:
	@test -s $(VIEWS_VARS) || test ! -s $(VIEWS_RESULTS)/6_final.odb || \
		$(MAKE) --no-print-directory orfs-vars VARIANT=$(VIEWS_LAYOUT) \
		CPUS=$(VIEWS_CPUS) THREADS=$(VIEWS_THREADS) >/dev/null
	VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_SIGNOFF=$(abspath $(VIEWS_SIGNOFF)) \
		VIEWS_VARS=$(abspath $(VIEWS_VARS)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
		VIEWS_LIB_CORNERS="$(VIEWS_LIB_CORNERS)" VIEWS_LIB_MODE=$(VIEWS_LIB_MODE) \
		VIEWS_SPEF_CORNERS="$(VIEWS_SPEF_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" \
		VIEWS_CPUS=$(VIEWS_CPUS) VIEWS_THREADS=$(VIEWS_THREADS) ORFS=$(ORFS) \
		scripts/views/build.sh
