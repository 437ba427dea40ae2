# congestion map after global route: route guides and grid from the database, then the map and report

# a database copied in from another build is taken as it is with make's -o and its path, since its
# stage stamp would otherwise rebuild the flow up to it
CONGESTION_STEM = $(BUILD_DIR)/9_global_route

.PHONY: congestion_map congestion_map_bad collar_paths

$(CONGESTION_STEM).guide $(CONGESTION_STEM).grid.txt &: $(CONGESTION_STEM).odb $(FLOW_DIR)/route_guides.tcl $(LAYOUT_COMMON)
	$(VIEW_RUN) -log $(CONGESTION_STEM).guide.log $(FLOW_DIR)/route_guides.tcl > /dev/null 2>&1 \
	|| { tail -20 $(CONGESTION_STEM).guide.log; rm -f $(CONGESTION_STEM).guide $(CONGESTION_STEM).grid.txt; exit 1; }
	@grep -E "^guides:" $(CONGESTION_STEM).guide.log

$(CONGESTION_STEM).congestion.png $(CONGESTION_STEM).congestion.txt &: $(CONGESTION_STEM).guide $(CONGESTION_STEM).grid.txt \
		scripts/congestion_map.py
	python3 scripts/congestion_map.py $(CONGESTION_STEM).guide $(CONGESTION_STEM).grid.txt \
		$(CONGESTION_STEM).congestion.png $(CONGESTION_STEM).congestion.txt \
		|| { rm -f $(CONGESTION_STEM).congestion.png $(CONGESTION_STEM).congestion.txt; exit 1; }

congestion_map: $(CONGESTION_STEM).congestion.png $(CONGESTION_STEM).congestion.txt

# damaged copies of the guides and the grid must each fail
congestion_map_bad: $(CONGESTION_STEM).guide $(CONGESTION_STEM).grid.txt
	tests/congestion_map_bad.sh $(CONGESTION_STEM).guide $(CONGESTION_STEM).grid.txt

# worst setup and hold paths through the BIST collars on a stage's database
COLLAR_STAGE ?= 9_global_route
collar_paths: $(BUILD_DIR)/$(COLLAR_STAGE).odb
	COLLAR_STAGE=$(COLLAR_STAGE) COLLAR_REPORT=$(BUILD_DIR)/$(COLLAR_STAGE).collar_paths.txt \
	$(VIEW_RUN) -log $(BUILD_DIR)/$(COLLAR_STAGE).collar_paths.log $(FLOW_DIR)/collar_paths.tcl > /dev/null 2>&1 \
	|| { tail -20 $(BUILD_DIR)/$(COLLAR_STAGE).collar_paths.log; exit 1; }
	@grep -E "^(collar|Startpoint|Endpoint|.*slack)" $(BUILD_DIR)/$(COLLAR_STAGE).collar_paths.txt | head -12
