# the 1.2 GHz speed grade (make GRADE=1200 ...)
GRADE_SETTINGS := flow/bluegill_csm/grade_1200.tcl
VIEWS_DIR := build/views_1200

# the project's checks
CHECKS_BUILD := build/checks_1200
CHECKS_VIEWS := $(VIEWS_DIR)
CHECKS_PERIODS := core_clk=833 cfg_clk=1666
CHECKS_BENCH_PERIOD_NS := 0.833
# the specification sets no absolute power for either grade, so only its ratios and gating hold here
CHECKS_POWER_FULL_BLOCK :=
CHECKS_POWER_IDLE_BLOCK :=
CHECKS_POWER_PARTIAL_BLOCK :=
CHECKS_POWER_FULL_CELLS :=
CHECKS_POWER_IDLE_CELLS :=
CHECKS_POWER_PARTIAL_CELLS :=
CHECKS_POWER_GRADE := 1200
CHECKS_POWER_GRADE_NAME := 1.2 GHz grade
CHECKS_NAMES_EXTRA := dropin
