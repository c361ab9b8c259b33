# CONGESTION PICTURE
# Guides against tracks in every gcell of a globally routed database, drawn
# over the outline and the banks. The database is not a prerequisite, so
# that a missing one fails the picture instead of starting the flow.
CONGESTION_ODB ?= $(FLOW_BUILD)/9_groute.odb
CONGESTION_OUT ?= $(FLOW_BUILD)/reports/congestion_map.txt
CONGESTION_PNG ?= $(basename $(CONGESTION_OUT)).png

.PHONY: congestion-picture

congestion-picture:
	@mkdir -p $(dir $(CONGESTION_OUT)) $(dir $(CONGESTION_PNG))
	CONGESTION_ODB=$(abspath $(CONGESTION_ODB)) CONGESTION_OUT=$(abspath $(CONGESTION_OUT)) \
		openroad -no_init -threads 4 -exit $(FLOW_SCRIPTS)/congestion_map.tcl > $(basename $(CONGESTION_OUT)).log 2>&1 \
		|| { tail -20 $(basename $(CONGESTION_OUT)).log; exit 1; }
	klayout -b -r $(FLOW_SCRIPTS)/congestion_picture.py -rd table=$(abspath $(CONGESTION_OUT)) -rd out=$(abspath $(CONGESTION_PNG)) \
		>> $(basename $(CONGESTION_OUT)).log 2>&1 || { tail -20 $(basename $(CONGESTION_OUT)).log; exit 1; }
	@grep -E "gcells over|worst gcell|run time" $(basename $(CONGESTION_OUT)).log
	@echo $(abspath $(CONGESTION_PNG))
