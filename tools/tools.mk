# Command lines of the synthesis, layout and equivalence tools.
# Runs repeat exactly at a fixed thread count, so it is pinned here.

THREADS := 6

# Synthesis: tools/synth.tcl TOP OUT [FTQ_DEPTH]
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: one flow script per call, then exit
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# The layout tool's own settings, read by every stage
export LAYOUT_SETTINGS := tools/layout_settings.tcl

# Checks on a saved layout, single threaded
LAYOUT_QUERY = laypnr -threads 1 -no_splash -exit

# Equivalence of a netlist with the RTL: $(call prove_equivalence,NETLIST,STAGES,FOLDER)
# The checker refuses paths through links and inputs in its working folder, so
# FOLDER is a real path and the inputs lie one level below it. scan_en is held
# low as in functional use, and the scan outputs are taken off both sides.
LIBERTY_GROUPS := SEQ_LVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT
define prove_equivalence
	rm -rf $(3) && mkdir -p $(3)/in/lib
	for group in $(LIBERTY_GROUPS); do \
	  gunzip -cf $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_SS_nldm_*.lib* > $(3)/in/lib/asap7sc7p5t_$${group}_SS.lib; \
	done
	cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(3)/in/lib/
	gatesyn ref --top $(DESIGN) $(if $(FTQ_DEPTH),-G FTQ_DEPTH=$(FTQ_DEPTH)) \
	  $(foreach group,$(LIBERTY_GROUPS),--lib $(3)/in/lib/asap7sc7p5t_$(group)_SS.lib) \
	  --lib $(3)/in/lib/fakeram_256x64.lib --lib $(3)/in/lib/fakeram_256x128.lib \
	  --remove-port scan_out --findings $(3)/in/findings.txt -o $(3)/in/reference.v $(RTL_FILES) \
	  > $(3)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\);/);/; s/output \[19:0\] scan_out;/wire [19:0] scan_out;/' $(1) > $(3)/in/netlist.v
	cp -r $(2) $(3)/in/stages
	cp tools/equivalence.yml $(3)/job.yml
	cd $(3) && eqcheck --config job.yml > eqcheck.txt 2>&1 || { tail -5 eqcheck.txt; exit 1; }
	tail -1 $(3)/eqcheck.txt
endef

# Clock tree: skew bounded to 30 ps, the limit at the port registers, so that
# the builder does not spend it on timing
export CTS_ARGS := -max_skew 30

# Hold repair after the clock tree's shift pass and in the ECO round: pad only
# the ends that miss the margin, since by default the layout tool also pads
# thousands of ends that meet it narrowly
export HOLD_REPAIR_ARGS := -hold_missed_only

# Simulation: compiles and runs at once, in four states
SIMULATE = poppy sim

# The same on one thread for the run and one for its build, which by default
# takes every processor, for the many short runs of the mutants and counts
SIMULATE_SERIAL = poppy sim --threads 1 --build-threads 1
