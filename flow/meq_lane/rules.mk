LANE_ODB ?= $(LANE_RESULTS)/3_place.odb

.PHONY: lane-check-floorplan

# floorplan, pin, layer, supply and scan rules of the placed lane, and its flow
# constraints on the slow libraries that the flow resolves
lane-check-floorplan:
	SLOW_LIB_FILES="$$($(LANE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  FLOORPLAN_ODB=$(LANE_ODB) openroad -no_init -exit flow/meq_lane/check_floorplan.tcl
