# Hand-off views

# Hand-off views of each level
# Each level's folder gets its GDS, LEF, Liberty for each corner, netlist,
# SPEF, SDC for each mode and scan chain definition.
.PHONY: handoff
handoff: $(STAMPS)/partition-abstract.done $(STAMPS)/top-abstract.done
	@echo "handoff: $(HANDOFF)"
	rm -rf $(HANDOFF)/mtc_partition $(HANDOFF)/mtc_top
	mkdir -p $(HANDOFF)/mtc_partition $(HANDOFF)/mtc_top
	cp $(PARTITION_RESULTS)/6_final.gds $(HANDOFF)/mtc_partition/mtc_partition.gds
	cp $(PARTITION_RESULTS)/mtc_partition.lef $(PARTITION_RESULTS)/mtc_partition_{slow,typ,fast}.lib $(HANDOFF)/mtc_partition/
	cp $(PARTITION_RESULTS)/6_final.v $(HANDOFF)/mtc_partition/mtc_partition.v
	cp $(PARTITION_RESULTS)/6_final.spef $(HANDOFF)/mtc_partition/mtc_partition.spef
	cp $(PARTITION_RESULTS)/scan_chains.txt $(HANDOFF)/mtc_partition/mtc_partition_scan_chains.txt
	cp constraints/mtc_partition/*.sdc $(HANDOFF)/mtc_partition/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/mtc_top/mtc_top.gds
	cp $(TOP_RESULTS)/mtc_top.lef $(TOP_RESULTS)/mtc_top_{slow,typ,fast}.lib $(HANDOFF)/mtc_top/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/mtc_top/mtc_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/mtc_top/mtc_top.spef
	cp $(TOP_RESULTS)/scan_chains.txt $(HANDOFF)/mtc_top/mtc_top_scan_chains.txt
	cp constraints/mtc_top/*.sdc $(HANDOFF)/mtc_top/
	ls -l $(HANDOFF)/mtc_partition $(HANDOFF)/mtc_top
