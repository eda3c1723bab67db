# the compact derivative (make GRADE=compact ...): the 1.06 GHz grade's function and clocks in an outline at 70%
# starting utilization, with its own pins and views
GRADE_SETTINGS := flow/bluegill_csm/grade_compact.tcl
VIEWS_DIR := build/views_compact

# the project's checks
CHECKS_BUILD := build/checks_compact
CHECKS_VIEWS := $(VIEWS_DIR)
# the same clocks as the 1.06 GHz grade, so its power goals hold here too, and the table sets both grades beside it
CHECKS_POWER_GRADE := compact
CHECKS_POWER_GRADE_NAME := compact derivative
