# WALL CROSSINGS
# Counts the nets across the bank walls of any placed or globally routed
# database, per mouth, channel and TopMetal1 window, and fails when one is
# over its budget. The database is not a prerequisite, so that a missing
# one fails the count instead of starting the flow.
CROSSINGS_ODB ?= $(FLOW_BUILD)/9_groute.odb
CROSSINGS_OUT ?= $(FLOW_BUILD)/reports/crossings.txt

.PHONY: crossings

crossings:
	@mkdir -p $(dir $(CROSSINGS_OUT))
	CROSSINGS_ODB=$(abspath $(CROSSINGS_ODB)) CROSSINGS_OUT=$(abspath $(CROSSINGS_OUT)) \
		openroad -no_init -threads 4 -exit $(FLOW_SCRIPTS)/crossings.tcl > $(basename $(CROSSINGS_OUT)).log 2>&1 \
		|| { tail -40 $(basename $(CROSSINGS_OUT)).log; exit 1; }
	@tail -1 $(CROSSINGS_OUT)
