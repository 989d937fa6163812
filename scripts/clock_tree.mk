# Clock-path slew at every pin of the clk and cfg_clk trees, and the clock
# arrivals at the registers and srams, in one session for each mode and
# corner. The Makefile includes this file after flow/flow.mk.
#
#   CLOCK_TREE_ODB        final database (6_final.odb of FLOW_VARIANT)
#   CLOCK_TREE_SPEF_DIR   folder of 6_final_slow.spef and 6_final_fast.spef (the database's)
#   CLOCK_TREE_SPEF_typ   typical parasitics, extracted from the database into the output folder
#                         unless a file is given, such as a sign-off run's parasitics/typ_1p20V_25C.spef
#   CLOCK_TREE_OUT        output folder (build/clock_tree)
#   CLOCK_TREE_ROOT       project root whose constraints are read (this one)
#   CLOCK_TREE_SLEW_slow  slew limits in ps by corner: the SDC's clock-path limit at slow and fast,
#   CLOCK_TREE_SLEW_typ   sign-off's clock-pin limit at typical, applied to every tree pin
#   CLOCK_TREE_SLEW_fast
#   CLOCK_TREE_SKEW       targets in ns for the spread and the latest of each clock's register
#   CLOCK_TREE_INSERTION  arrivals, in func mode at the slow corner, reported when missed
#   CLOCK_TREE_JOBS       sessions side by side, one thread each
CLOCK_TREE_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/check_clock_tree.tcl)
CLOCK_TREE_EXTRACT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/extract_corners.tcl)

CLOCK_TREE_ODB       ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_TREE_SPEF_DIR  ?= $(patsubst %/,%,$(dir $(CLOCK_TREE_ODB)))
CLOCK_TREE_OUT       ?= $(abspath $(BUILD)/clock_tree)
CLOCK_TREE_ROOT      ?= $(abspath $(dir $(CLOCK_TREE_SCRIPT))/..)
CLOCK_TREE_SPEF_slow ?= $(CLOCK_TREE_SPEF_DIR)/6_final_slow.spef
CLOCK_TREE_SPEF_fast ?= $(CLOCK_TREE_SPEF_DIR)/6_final_fast.spef
CLOCK_TREE_SPEF_typ  ?= $(CLOCK_TREE_OUT)/6_final_typ.spef
CLOCK_TREE_SLEW_slow ?= 170
CLOCK_TREE_SLEW_typ  ?= 150
CLOCK_TREE_SLEW_fast ?= 170
CLOCK_TREE_SKEW      ?= 0.40
CLOCK_TREE_INSERTION ?= 2.95
CLOCK_TREE_JOBS      ?= 4

CLOCK_TREE_RUNS := func_slow func_typ func_fast shift_slow shift_typ shift_fast
CLOCK_TREE_LIBRARIES = $(call views_setting,$(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYP))_LIB_FILES)
CLOCK_TREE_MISSING = \[WARNING STA-[0-9]+\].*(not found|no valid objects)

.PHONY: clock-tree-check clock-tree-check-fails clock-tree-force

# every session runs even if another fails, and the summaries are printed together
clock-tree-check:
	mkdir -p $(CLOCK_TREE_OUT)
	status=0; \
	$(MAKE) --no-print-directory -k -j $(CLOCK_TREE_JOBS) \
	  $(foreach run,$(CLOCK_TREE_RUNS),$(CLOCK_TREE_OUT)/$(run).log) || status=1; \
	for run in $(CLOCK_TREE_RUNS); do \
	  cat $(CLOCK_TREE_OUT)/clock_tree_$$run.txt 2>/dev/null || echo "clock_tree $${run/_/ }: no summary"; \
	  grep -h '^\[ERROR' $(CLOCK_TREE_OUT)/$$run.log 2>/dev/null || true; \
	done | tee $(CLOCK_TREE_OUT)/clock_tree.txt; \
	exit $$status

clock-tree-force:

# The flow scales its final extraction only for the slow and fast corners, so
# the typical parasitics are extracted here with the kit's rules.
$(CLOCK_TREE_OUT)/6_final_typ.spef: clock-tree-force
	mkdir -p $(@D)
	EXTRACT_ODB=$(CLOCK_TREE_ODB) EXTRACT_SPEF=$(@D)/6_final CORNERS=typ \
	  RCX_RULES=$(call views_setting,RCX_RULES) \
	  openroad -no_splash -no_init -exit -threads 1 $(CLOCK_TREE_EXTRACT) > $(@D)/extract_typ.log 2>&1

$(CLOCK_TREE_OUT)/func_typ.log $(CLOCK_TREE_OUT)/shift_typ.log: $(CLOCK_TREE_SPEF_typ)

# the mode and the corner of a session, from its log's name
clock_tree_mode = $(word 1,$(subst _, ,$*))
clock_tree_corner = $(word 2,$(subst _, ,$*))

$(CLOCK_TREE_OUT)/%.log: clock-tree-force
	mkdir -p $(@D)
	rm -f $(@D)/clock_tree_$*.tsv $(@D)/clock_tree_$*.txt $(@D)/clock_arrival_$*.tsv
	@test -n "$(CLOCK_TREE_SLEW_$(clock_tree_corner))" || { echo "clock_tree: $(clock_tree_mode) $(clock_tree_corner):" \
	  "give CLOCK_TREE_SLEW_$(clock_tree_corner), the clock-path slew limit in ps" > $@; cat $@ >&2; exit 1; }
	CLOCK_TREE_MODE=$(clock_tree_mode) CLOCK_TREE_CORNER=$(clock_tree_corner) CLOCK_TREE_OUT=$(@D) \
	  CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF_$(clock_tree_corner)) \
	  CLOCK_TREE_LIBERTY="$(call CLOCK_TREE_LIBRARIES,$(clock_tree_corner))" CLOCK_TREE_ROOT=$(CLOCK_TREE_ROOT) \
	  CLOCK_TREE_SLEW_LIMIT=$(CLOCK_TREE_SLEW_$(clock_tree_corner)) \
	  $(if $(filter func_slow,$*),CLOCK_TREE_SKEW_LIMIT=$(CLOCK_TREE_SKEW) CLOCK_TREE_INSERTION_LIMIT=$(CLOCK_TREE_INSERTION)) \
	  openroad -no_splash -no_init -exit -threads 1 $(CLOCK_TREE_SCRIPT) > $@ 2>&1 \
	  || { grep -h '^\[ERROR' $@ >&2; exit 1; }
	! grep -E '$(CLOCK_TREE_MISSING)' $@

# The check must pass on the slow corner in func mode with a limit above
# every slew, and fail with the slow limit set 0.1 ps under the worst one,
# naming that pin first. Without the slow parasitics it must not run.
CLOCK_TREE_FAILS = $(CLOCK_TREE_OUT)/fails
clock-tree-check-fails:
	$(MAKE) --no-print-directory $(CLOCK_TREE_FAILS)/measure/func_slow.log \
	  CLOCK_TREE_OUT=$(CLOCK_TREE_FAILS)/measure CLOCK_TREE_SLEW_slow=10000
	awk -F'\t' 'NR == 2 { print $$1, $$3 - 0.1 }' $(CLOCK_TREE_FAILS)/measure/clock_tree_func_slow.tsv \
	  > $(CLOCK_TREE_FAILS)/worst.txt
	test -s $(CLOCK_TREE_FAILS)/worst.txt
	! $(MAKE) --no-print-directory $(CLOCK_TREE_FAILS)/under/func_slow.log \
	  CLOCK_TREE_OUT=$(CLOCK_TREE_FAILS)/under CLOCK_TREE_SLEW_slow=$$(cut -d ' ' -f 2 $(CLOCK_TREE_FAILS)/worst.txt)
	grep -F "over the limits: $$(cut -d ' ' -f 1 $(CLOCK_TREE_FAILS)/worst.txt) (" \
	  $(CLOCK_TREE_FAILS)/under/func_slow.log | grep -q '^\[ERROR FLW-0888\] clock_tree: func slow: '
	! $(MAKE) --no-print-directory $(CLOCK_TREE_FAILS)/unread/func_slow.log \
	  CLOCK_TREE_OUT=$(CLOCK_TREE_FAILS)/unread CLOCK_TREE_SLEW_slow=10000 \
	  CLOCK_TREE_SPEF_slow=$(CLOCK_TREE_FAILS)/unread/6_final_slow.spef
	grep -F '[ERROR FLW-0882] clock_tree: func slow: $(CLOCK_TREE_FAILS)/unread/6_final_slow.spef is missing' \
	  $(CLOCK_TREE_FAILS)/unread/func_slow.log
