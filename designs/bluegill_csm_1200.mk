# the 1.2 GHz speed grade (make GRADE=1200 ...)
GRADE_SETTINGS := flow/bluegill_csm/grade_1200.tcl
VIEWS_DIR := build/views_1200

# the project's checks
CHECKS_BUILD := build/checks_1200
CHECKS_VIEWS := $(VIEWS_DIR)
