BUILD ?= build/fofb
NUM_THREADS ?= 4
LANES ?= 2
CLK_CORE_PERIOD ?= 8.333
YOSYS ?= yosys
OPENROAD ?= openroad
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export BUILD NUM_THREADS LANES CLK_CORE_PERIOD RTL_FILES
export TMPDIR := /tmp

.PHONY: all synth floorplan scan pdn place image check-floorplan check-floorplan-routed test-check-floorplan check-modes cell-counts clean FORCE
all: place image check-floorplan

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
image: $(BUILD)/place.png

# stage inputs
common := flow/config.tcl
synth_inputs := design.json $(RTL_FILES) $(common) flow/synth.tcl
floorplan_inputs := $(BUILD)/synth.v $(common) flow/open.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl constraints/func.sdc $(wildcard doc/pin_order/*.txt)
scan_inputs := $(BUILD)/floorplan.odb $(common) flow/open.tcl flow/scan.tcl constraints/func.sdc
pdn_inputs := $(BUILD)/scan.odb $(common) flow/open.tcl flow/pdn.tcl
place_inputs := $(BUILD)/pdn.odb $(common) flow/open.tcl flow/place.tcl flow/stitch.tcl flow/reset_tree.tcl constraints/func.sdc
image_inputs := $(BUILD)/place.odb flow/image.tcl

# A stage's signature holds the hashes of its inputs and is rewritten only
# when they change, so a touched but unchanged file redoes nothing.
$(BUILD)/%.inputs: FORCE | $(BUILD)
	@{ sha256sum $($*_inputs) && echo "LANES=$(LANES) CLK_CORE_PERIOD=$(CLK_CORE_PERIOD)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v
$(BUILD)/scan.inputs: $(BUILD)/floorplan.odb
$(BUILD)/pdn.inputs: $(BUILD)/scan.odb
$(BUILD)/place.inputs: $(BUILD)/pdn.odb
$(BUILD)/image.inputs: $(BUILD)/place.odb

# run TOOL SCRIPT STAGE: log, seconds, and the log's tail on failure
run = start=$$(date +%s); \
  $(1) $(2) > $(BUILD)/$(3).log 2>&1 || { tail -n 40 $(BUILD)/$(3).log; exit 1; }; \
  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(3).seconds

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run,$(YOSYS) -c,flow/synth.tcl,synth)
	@cat $(BUILD)/synth_cells.txt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run,$(OPENROAD) -exit -no_init,flow/floorplan.tcl,floorplan)

$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(call run,$(OPENROAD) -exit -no_init,flow/scan.tcl,scan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run,$(OPENROAD) -exit -no_init,flow/pdn.tcl,pdn)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run,$(OPENROAD) -exit -no_init,flow/place.tcl,place)
	@cat $(BUILD)/place_report.txt

$(BUILD)/place.png: $(BUILD)/image.inputs
	$(call run,$(OPENROAD) -exit -no_init,flow/image.tcl,image)

$(BUILD):
	mkdir -p $@

# own floorplan check, and a mis-oriented copy that it must reject
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# the same checks on the routed database, where utilization is only recorded
check-floorplan-routed: $(BUILD)/final.odb
	CHECK_STAGE=routed CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

test-check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) -exit -no_init -no_splash tests/cases/misoriented_macro.tcl
	@if CHECK_ODB=$(BUILD)/cases/misoriented_macro.odb $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/cases/misoriented_macro.log 2>&1; then \
	  echo "check_floorplan passed a mis-oriented macro"; exit 1; \
	else grep "FAIL" $(BUILD)/cases/misoriented_macro.log; echo "check_floorplan rejected the mis-oriented macro, as expected"; fi
	$(OPENROAD) -exit -no_init -no_splash tests/cases/overfilled_core.tcl
	@CHECK_ODB=$(BUILD)/cases/overfilled_core.odb $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/cases/overfilled_core.log 2>&1; \
	if grep -q "^FAIL utilization" $(BUILD)/cases/overfilled_core.log; then \
	  grep "^FAIL utilization" $(BUILD)/cases/overfilled_core.log; echo "check_floorplan rejected the overfilled core, as expected"; \
	else echo "check_floorplan passed an overfilled core"; exit 1; fi
	$(OPENROAD) -exit -no_init -no_splash tests/cases/swapped_pins.tcl
	@CHECK_ODB=$(BUILD)/cases/swapped_pins.odb $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/cases/swapped_pins.log 2>&1; \
	if grep -q "^FAIL pins" $(BUILD)/cases/swapped_pins.log; then \
	  grep -A2 "^FAIL pins" $(BUILD)/cases/swapped_pins.log; echo "check_floorplan rejected the swapped pins, as expected"; \
	else echo "check_floorplan passed swapped pins"; exit 1; fi

# the test modes' constraints on the placed database
check-modes: $(BUILD)/place.odb
	for mode in func shift capture; do \
	  MODE=$$mode $(OPENROAD) -exit -no_init -no_splash flow/modes.tcl > $(BUILD)/mode_$$mode.log 2>&1 || { tail -n 20 $(BUILD)/mode_$$mode.log; exit 1; }; \
	  echo "$$mode: $$(grep -E '^(worst slack|tns)' $(BUILD)/mode_$$mode.txt | tr '\n' ' ')"; \
	done

# synthesis alone at every lane count
cell-counts:
	for lanes in 2 4 8; do $(MAKE) synth LANES=$$lanes BUILD=$(BUILD)/lanes$$lanes || exit 1; done
	@for lanes in 2 4 8; do echo "LANES=$$lanes: $$(tr '\n' ' ' < $(BUILD)/lanes$$lanes/synth_cells.txt)"; done

# cells of each unit from a synthesis that keeps the hierarchy, apart from the flow
.PHONY: unit-counts
unit-counts:
	@mkdir -p $(BUILD)/unit_counts
	$(call run,$(YOSYS) -c,scripts/unit_counts.tcl,unit_counts/unit_counts)
	@cat $(BUILD)/unit_counts/units.txt

clean:
	rm -rf $(BUILD)

# four-state simulation of the RTL, and a start without reset that it must reject
check-four-state:
	scripts/four_state.sh

test-check-four-state:
	@if scripts/four_state.sh +skip_reset=1 > $(BUILD)/four_state_no_reset.log 2>&1; then \
	  echo "the four-state check passed a start without reset"; exit 1; \
	else grep "FOUR-STATE FAIL" $(BUILD)/four_state_no_reset.log; echo "the four-state check rejected a start without reset, as expected"; fi

.PHONY: compare-arithmetic test-compare-arithmetic

# the arithmetic units against their release 1.0 copies, cycle by cycle
compare_dir := $(BUILD)/compare_arithmetic
compare_multiplier := tests/arithmetic/multiplier_compare_tb.sv tests/arithmetic/pipelined_multiplier_release_1_0.sv tests/arithmetic/prefix_adder_release_1_0.sv
compare_lane := tests/arithmetic/lane_compare_tb.sv tests/arithmetic/lane_multiplier_release_1_0.sv tests/arithmetic/prefix_adder_release_1_0.sv rtl/prefix_adder.sv
compare_adder := tests/arithmetic/adder_compare_tb.sv tests/arithmetic/prefix_adder_release_1_0.sv

# compare DIRECTORY TOP FILES: build and run one testbench, log in DIRECTORY
compare = mkdir -p $(1) && \
  verilator --binary --timing -j $(NUM_THREADS) --top-module $(2) -Wno-fatal -Wno-lint -Wno-style \
    --Mdir $(1)/obj $(3) > $(1)/verilator.log 2>&1 \
    || { tail -n 30 $(1)/verilator.log; echo "COMPARE FAIL: build"; exit 1; }; \
  $(1)/obj/V$(2) > $(1)/run.log 2>&1

# pass NAME: the run must end in a pass
pass = grep "^COMPARE PASS" $(compare_dir)/$(1)/run.log || { cat $(compare_dir)/$(1)/run.log; exit 1; }

compare-arithmetic:
	@$(call compare,$(compare_dir)/multiplier,multiplier_compare_tb,$(compare_multiplier) rtl/pipelined_multiplier.sv rtl/prefix_adder.sv); \
	  $(call pass,multiplier)
	@$(call compare,$(compare_dir)/lane,lane_compare_tb,$(compare_lane) rtl/lane_multiplier.sv); \
	  $(call pass,lane)
	@$(call compare,$(compare_dir)/adder,adder_compare_tb,$(compare_adder) rtl/prefix_adder.sv); \
	  $(call pass,adder)

# Broken copies must fail by a mismatch, a build error does not count. In
# the multipliers one sum of the carry-save tree becomes an OR, in the adder
# one group propagate of the Brent-Kung tree.
broken_tree := s/= x ^ y ^ z;/= x ^ y | z;/
broken_adder := s/= carry_propagate\[stage\]\[i\] & /= carry_propagate[stage][i] | /

# reject NAME TOP FILES ORIGINAL SED
reject = mkdir -p $(compare_dir)/broken_$(1) && \
  sed '$(5)' $(4) > $(compare_dir)/broken_$(1)/$(notdir $(4)) && \
  if cmp -s $(4) $(compare_dir)/broken_$(1)/$(notdir $(4)); then echo "the broken copy of $(4) is unchanged"; exit 1; fi; \
  if $(call compare,$(compare_dir)/broken_$(1),$(2),$(3) $(compare_dir)/broken_$(1)/$(notdir $(4))); then \
    echo "the comparison passed a broken $(1)"; exit 1; fi; \
  if grep -q "^COMPARE FAIL: [1-9][0-9]* cycles compared, [1-9][0-9]* mismatches" $(compare_dir)/broken_$(1)/run.log; then \
    head -n 2 $(compare_dir)/broken_$(1)/run.log; grep "^COMPARE FAIL" $(compare_dir)/broken_$(1)/run.log; \
    echo "the comparison rejected the broken $(1), as expected"; \
  else cat $(compare_dir)/broken_$(1)/run.log; echo "the broken $(1) did not fail by a mismatch"; exit 1; fi

test-compare-arithmetic:
	@$(call reject,multiplier,multiplier_compare_tb,$(compare_multiplier) rtl/prefix_adder.sv,rtl/pipelined_multiplier.sv,$(broken_tree))
	@$(call reject,lane,lane_compare_tb,$(compare_lane),rtl/lane_multiplier.sv,$(broken_tree))
	@$(call reject,adder,adder_compare_tb,$(compare_adder),rtl/prefix_adder.sv,$(broken_adder))

# sign-off checks that CI runs, each into its own folder
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run signoff/fofb.toml -j $(NUM_THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/function

# Every level's constraints are held to its limits on the placed base, which
# carries the ports, cells and scan chains that the ECO rounds keep.
signoff-early: $(BUILD)/place.odb
	@failed=""; for level in $(signoff_levels); do \
	  signoff run signoff/$$level.toml -j $(NUM_THREADS) --early $(BUILD)/place.odb --out build/signoff/early/$$level \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-early failed:$$failed"; exit 1; fi

ci: signoff-function check-four-state test-check-four-state compare-arithmetic test-compare-arithmetic place check-floorplan test-check-floorplan check-modes target-report signoff-early

.PHONY: check-four-state test-check-four-state signoff-function signoff-early ci

# placed timing at the 150 MHz period, memory read captures aside
TARGET_PERIOD ?= 6.667
target-report: $(BUILD)/place.odb
	TARGET_PERIOD=$(TARGET_PERIOD) $(OPENROAD) -exit -no_init -no_splash flow/target.tcl

.PHONY: target-report

# clock tree, routing and the final views
.PHONY: tree cts test-hold groute droute postroute final figures
tree: $(BUILD)/tree.odb
cts: $(BUILD)/cts.odb
test-hold: $(BUILD)/test_hold.odb
groute: $(BUILD)/groute.odb
droute: $(BUILD)/droute.odb
postroute: $(BUILD)/postroute.odb
final: $(BUILD)/final.odb

tree_inputs := $(BUILD)/place.odb $(common) flow/open.tcl flow/clock_tree.tcl constraints/func.sdc doc/memory_leads.txt
cts_inputs := $(BUILD)/tree.odb $(common) flow/open.tcl flow/cts.tcl constraints/func.sdc
test_hold_inputs := $(BUILD)/cts.odb $(common) flow/open.tcl flow/test_hold.tcl constraints/capture.sdc
groute_inputs := $(BUILD)/test_hold.odb $(common) flow/open.tcl flow/groute.tcl constraints/func.sdc
droute_inputs := $(BUILD)/groute.odb $(common) flow/open.tcl flow/droute.tcl constraints/func.sdc
postroute_inputs := $(BUILD)/droute.odb $(common) flow/open.tcl flow/postroute.tcl flow/extract.tcl flow/test_hold_ends.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
final_inputs := $(BUILD)/postroute.odb $(common) flow/open.tcl flow/final.tcl constraints/func.sdc

$(BUILD)/tree.inputs: $(BUILD)/place.odb
$(BUILD)/cts.inputs: $(BUILD)/tree.odb
$(BUILD)/test_hold.inputs: $(BUILD)/cts.odb
$(BUILD)/groute.inputs: $(BUILD)/test_hold.odb
$(BUILD)/droute.inputs: $(BUILD)/groute.odb
$(BUILD)/postroute.inputs: $(BUILD)/droute.odb
$(BUILD)/final.inputs: $(BUILD)/postroute.odb

# A die size from the environment joins the floorplan's signature.
ifneq ($(DIE_WIDTH)$(DIE_HEIGHT),)
export DIE_WIDTH DIE_HEIGHT
floorplan_inputs += $(BUILD)/die.txt
$(BUILD)/die.txt: FORCE | $(BUILD)
	@echo "DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/floorplan.inputs: $(BUILD)/die.txt
endif

# as run, with the peak memory in kB; the stage's figures get both, and its
# status, even when it fails (a fourth argument names another build folder).
# A stage that repairs nothing copies its input database with the input's
# date, so the checkpoint is dated again once the stage ends. Otherwise it
# would stay older than its signature, and the stage would be redone at every
# make.
run_measured = dir=$(or $(4),$(BUILD)); rm -f $$dir/$(3)_figures.txt; start=$$(date +%s); status=0; \
  /usr/bin/time -f %M -o $$dir/$(3).memory $(1) $(2) > $$dir/$(3).log 2>&1 || status=$$?; \
  echo $$(( $$(date +%s) - start )) > $$dir/$(3).seconds; \
  { echo "status $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
    echo "seconds $$(cat $$dir/$(3).seconds)"; \
    echo "peak_memory_mb $$(( $$(tail -n 1 $$dir/$(3).memory) / 1024 ))"; } >> $$dir/$(3)_figures.txt; \
  if [ $$status -ne 0 ]; then tail -n 40 $$dir/$(3).log; exit 1; fi; \
  test -s $@ || { echo "$@ was not written"; exit 1; }; touch $@

$(BUILD)/tree.odb: $(BUILD)/tree.inputs
	$(call run_measured,$(OPENROAD) -exit -no_init,flow/clock_tree.tcl,tree)
	@cat $(BUILD)/tree_figures.txt

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run_measured,$(OPENROAD) -exit -no_init,flow/cts.tcl,cts)
	@cat $(BUILD)/cts_figures.txt

$(BUILD)/test_hold.odb: $(BUILD)/test_hold.inputs
	$(call run_measured,$(OPENROAD) -exit -no_init,flow/test_hold.tcl,test_hold)
	@cat $(BUILD)/test_hold_figures.txt

$(BUILD)/groute.odb: $(BUILD)/groute.inputs
	$(call run_measured,$(OPENROAD) -exit -no_init,flow/groute.tcl,groute)
	@cat $(BUILD)/groute_figures.txt

$(BUILD)/droute.odb: $(BUILD)/droute.inputs
	$(call run_measured,$(OPENROAD) -exit -no_init,flow/droute.tcl,droute)
	@cat $(BUILD)/droute_figures.txt

$(BUILD)/postroute.odb: $(BUILD)/postroute.inputs
	$(call run_measured,$(OPENROAD) -exit -no_init,flow/postroute.tcl,postroute)
	@cat $(BUILD)/postroute_figures.txt

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_measured,$(OPENROAD) -exit -no_init,flow/final.tcl,final)
	@cat $(BUILD)/final_figures.txt

# one line a stage, up to the last one reached
figures:
	@for stage in tree cts test_hold groute droute postroute final; do \
	  test -f $(BUILD)/$${stage}_figures.txt || continue; \
	  echo "$$stage $$(tr '\n' ' ' < $(BUILD)/$${stage}_figures.txt)"; \
	done | tee $(BUILD)/figures.txt

# own checks on the final views
.PHONY: clock-report test-clock-report check-scan-shift test-scan-shift check-tm2 test-check-tm2
CLOCK_ODB ?= $(BUILD)/final.odb
clock-report:
	@for mode in func shift capture; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash \
	    scripts/clock_report.tcl > $(BUILD)/clock_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/clock_$${mode}_$$corner.log; exit 1; }; \
	done; done; cat $(BUILD)/clock_*_*.txt

# the slow tree four delay cells later, which must fail in shift mode
test-clock-report: $(BUILD)/cts.odb
	$(OPENROAD) -exit -no_init -no_splash tests/cases/unbalanced_tree.tcl
	@if MODE=shift CORNER=slow CLOCK_ODB=$(BUILD)/cases/unbalanced_tree.odb CLOCK_PREFIX=$(BUILD)/cases/unbalanced_tree $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash \
	    scripts/clock_report.tcl > $(BUILD)/cases/unbalanced_tree.log 2>&1; then \
	  echo "the clock report passed an unbalanced slow tree"; exit 1; \
	else grep "^FAIL" $(BUILD)/cases/unbalanced_tree.txt; echo "the clock report rejected an unbalanced slow tree, as expected"; fi

check-scan-shift: $(BUILD)/final.odb
	scripts/scan_shift.sh $(BUILD)/final.v

$(BUILD)/scan_shift/final/chains.svh: $(BUILD)/final.odb
	scripts/scan_shift.sh $(BUILD)/final.v

# two flip-flops of chain 0 traded in a copy of the netlist, which must fail
test-scan-shift: $(BUILD)/scan_shift/final/chains.svh
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/swapped_scan_flops.py $(BUILD)/scan_shift/final/chains.svh $(BUILD)/final.v $(BUILD)/cases/swapped_scan_flops.v
	@if SCAN_ODB=$(BUILD)/final.odb scripts/scan_shift.sh $(BUILD)/cases/swapped_scan_flops.v > $(BUILD)/cases/swapped_scan_flops.log 2>&1; then \
	  echo "the scan shift check passed swapped flip-flops"; exit 1; \
	else grep "SCAN FAIL" $(BUILD)/cases/swapped_scan_flops.log; echo "the scan shift check rejected swapped flip-flops, as expected"; fi

check-tm2: $(BUILD)/final.odb
	klayout -b -r scripts/check_tm2.py -rd gds=$(BUILD)/final.gds

# a TopMetal2 square in a copy of the GDS, which must fail
test-check-tm2: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/cases
	klayout -b -r tests/cases/topmetal2_shape.py -rd gds=$(BUILD)/final.gds -rd copy=$(BUILD)/cases/topmetal2_shape.gds
	@if klayout -b -r scripts/check_tm2.py -rd gds=$(BUILD)/cases/topmetal2_shape.gds > $(BUILD)/cases/topmetal2_shape.log 2>&1; then \
	  echo "the TopMetal2 check passed a TopMetal2 shape"; exit 1; \
	else grep "TM2 FAIL" $(BUILD)/cases/topmetal2_shape.log; echo "the TopMetal2 check rejected a TopMetal2 shape, as expected"; fi

# extracted wire capacitance per layer against the flow's estimate, from which
# the global route's Metal5 figure is taken
.PHONY: wire-capacitance
wire-capacitance: $(BUILD)/final.odb
	$(OPENROAD) -exit -no_init -no_splash scripts/wire_capacitance.tcl > $(BUILD)/wire_capacitance.log 2>&1 || { tail -n 20 $(BUILD)/wire_capacitance.log; exit 1; }
	python3 scripts/wire_capacitance.py $(BUILD)/wire_capacitance/lengths.txt $(BUILD)/wire_capacitance/capacitance.txt

# hand-off views: timing models at three corners, each in a session of its
# own, constraints of each mode, abstract, netlist, parasitics and layout
.PHONY: views
views: $(BUILD)/final.odb
	@for view in func:slow func:typ func:fast shift:slow capture:slow; do \
	  mode=$${view%%:*}; corner=$${view##*:}; \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) -exit -no_init -no_splash flow/views.tcl > $(BUILD)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/views_$${mode}_$$corner.log; exit 1; }; \
	done
	@for file in fofb.gds fofb.lef fofb_slow.lib fofb_typ.lib fofb_fast.lib fofb.v fofb.spef fofb_func.sdc fofb_shift.sdc fofb_capture.sdc; do \
	  test -s $(BUILD)/views/$$file || { echo "view $$file was not written"; exit 1; }; \
	done; ls -l $(BUILD)/views

# pin order of each edge for the neighbouring blocks, committed in doc/pin_order
.PHONY: pin-orders update-pin-orders
pin-orders: $(BUILD)/final.odb
	$(OPENROAD) -exit -no_init -no_splash scripts/pin_order.tcl > $(BUILD)/pin_order.log 2>&1 || { tail -n 20 $(BUILD)/pin_order.log; exit 1; }
	@cat $(BUILD)/pin_order.log

update-pin-orders: pin-orders
	mkdir -p doc/pin_order
	cp $(BUILD)/pin_order/north.txt $(BUILD)/pin_order/south.txt $(BUILD)/pin_order/east.txt $(BUILD)/pin_order/west.txt doc/pin_order/

# the views read back in a session of their own: abstract, models, netlist on
# the kit's cells and parasitics on the netlist
.PHONY: read-views test-read-views
read_views_summary := ^(abstract|model|netlist|parasitics|VIEWS)
read-views:
	@status=0; $(OPENROAD) -exit -no_init -no_splash scripts/read_views.tcl > $(BUILD)/read_views.log 2>&1 || status=$$?; \
	grep -E "$(read_views_summary)" $(BUILD)/read_views.log; \
	if [ $$status -ne 0 ]; then grep -q "^VIEWS FAIL" $(BUILD)/read_views.log || tail -n 20 $(BUILD)/read_views.log; exit 1; fi

# a copy of the views with one net's section cut from the SPEF, which must fail
test-read-views:
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/cut_spef_net.py $(BUILD)/views $(BUILD)/cases/cut_spef_net
	@if VIEWS=$(BUILD)/cases/cut_spef_net $(OPENROAD) -exit -no_init -no_splash scripts/read_views.tcl \
	    > $(BUILD)/cases/cut_spef_net.log 2>&1; then \
	  echo "the views read-back passed a SPEF without one net"; exit 1; \
	else grep "^VIEWS FAIL" $(BUILD)/cases/cut_spef_net.log; echo "the views read-back rejected a SPEF without one net, as expected"; fi

# each port's slack in a chip wrapper timed by the views' models against the
# block's own, setup at the slow corner and hold at the fast one
.PHONY: liberty-check liberty-check-125 liberty-check-150 test-liberty-check
STA ?= sta
LIBERTY_DIR ?= $(BUILD)/liberty_check
liberty_step = LIBERTY_STEP=$(1) CORNER=$(2) LIBERTY_OUT=$(3) $(STA) -threads $(NUM_THREADS) -exit -no_splash scripts/liberty_check.tcl

liberty-check:
	@mkdir -p $(LIBERTY_DIR); failed=""; \
	for corner in slow fast; do for step in block chip; do \
	  $(call liberty_step,$$step,$$corner,$(LIBERTY_DIR)) > $(LIBERTY_DIR)/$${step}_$$corner.log 2>&1 \
	    || { tail -n 5 $(LIBERTY_DIR)/$${step}_$$corner.log; failed="$$failed $$step:$$corner"; }; \
	done; done; \
	$(call liberty_step,verdict,,$(LIBERTY_DIR)) || failed="$$failed verdict"; \
	if [ -n "$$failed" ]; then echo "make liberty-check failed:$$failed"; exit 1; fi

liberty-check-125:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CLK_CORE_PERIOD=$(ECO_PERIOD) liberty-check

liberty-check-150:
	$(MAKE) --no-print-directory BUILD=$(ECO_150_BUILD) CLK_CORE_PERIOD=$(eco_period_150) liberty-check

# A copy of the slow model with fast_data[5] 0.3 ns later must fail at that
# port's setup and nowhere else than the unaltered model fails.
ALTERED_PORT := fast_data[5]
altered_dir := $(BUILD)/cases/altered_arc
test-liberty-check:
	@mkdir -p $(altered_dir)
	@$(MAKE) --no-print-directory liberty-check > $(altered_dir)/unaltered.log 2>&1; \
	if ! grep -q "^LIBERTY CHECK \(PASS\|FAIL\)" $(altered_dir)/unaltered.log \
	    || grep "^FAIL" $(LIBERTY_DIR)/liberty_check.txt | grep -v ": block .* difference " | grep -q .; then \
	  tail -n 20 $(altered_dir)/unaltered.log; echo "the unaltered model's check did not end in slack comparisons"; exit 1; fi; \
	if grep -F "FAIL $(ALTERED_PORT) setup:" $(LIBERTY_DIR)/liberty_check.txt; then \
	  echo "the unaltered model already fails at $(ALTERED_PORT)"; exit 1; fi
	python3 tests/cases/altered_arc.py $(BUILD)/views/fofb_slow.lib $(altered_dir)/fofb_slow.lib '$(ALTERED_PORT)'
	@cp $(LIBERTY_DIR)/block_slow.txt $(LIBERTY_DIR)/block_fast.txt $(LIBERTY_DIR)/chip_fast.txt $(altered_dir)/
	@LIBERTY_MODEL=$(altered_dir)/fofb_slow.lib $(call liberty_step,chip,slow,$(altered_dir)) > $(altered_dir)/chip_slow.log 2>&1 \
	  || { tail -n 20 $(altered_dir)/chip_slow.log; echo "the altered model could not be timed"; exit 1; }
	@if $(call liberty_step,verdict,,$(altered_dir)) > $(altered_dir)/verdict.log 2>&1; then \
	  echo "the Liberty check passed a model with $(ALTERED_PORT) 0.3 ns late"; exit 1; fi; \
	grep "^FAIL" $(LIBERTY_DIR)/liberty_check.txt | grep -vF "FAIL $(ALTERED_PORT) setup:" > $(altered_dir)/unaltered_failures.txt; \
	grep "^FAIL" $(altered_dir)/liberty_check.txt | grep -vF "FAIL $(ALTERED_PORT) setup:" > $(altered_dir)/altered_failures.txt; \
	if ! grep -F "FAIL $(ALTERED_PORT) setup:" $(altered_dir)/liberty_check.txt; then \
	  tail -n 20 $(altered_dir)/verdict.log; echo "the Liberty check failed the altered model, but not at $(ALTERED_PORT)"; exit 1; \
	elif ! cmp -s $(altered_dir)/unaltered_failures.txt $(altered_dir)/altered_failures.txt; then \
	  diff $(altered_dir)/unaltered_failures.txt $(altered_dir)/altered_failures.txt | head -n 20; \
	  echo "the Liberty check failed the altered model elsewhere too"; exit 1; \
	else grep "^LIBERTY CHECK" $(altered_dir)/verdict.log; \
	  echo "the Liberty check rejected the model with $(ALTERED_PORT) 0.3 ns late at that port, as expected"; fi

# power and clock-tree tables of a level and its sign-off run, written under
# TABLES so that a read-only build can be measured too
.PHONY: power-table clock-tree-table test-power-table release-tables
LEVEL ?= $(notdir $(BUILD))
SIGNOFF_DIR ?= $(dir $(BUILD))signoff/$(LEVEL)
TABLES ?= $(BUILD)/tables
POWER_INSTANCES ?= $(SIGNOFF_DIR)/power/instances.tsv
CLOCK_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
power_table = python3 scripts/power_table.py $(1) $(BUILD)/final.v --level $(LEVEL) --report $(SIGNOFF_DIR)/report.json

power-table:
	@mkdir -p $(TABLES)
	@$(call power_table,$(POWER_INSTANCES)) > $(TABLES)/power_$(LEVEL).txt || { cat $(TABLES)/power_$(LEVEL).txt; exit 1; }
	@cat $(TABLES)/power_$(LEVEL).txt

clock-tree-table:
	@mkdir -p $(TABLES)
	@CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_TABLE=$(TABLES)/clock_tree_$(LEVEL).txt \
	  $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash scripts/clock_tree_table.tcl \
	  > $(TABLES)/clock_tree_$(LEVEL).log 2>&1 || { grep -v GRT-0240 $(TABLES)/clock_tree_$(LEVEL).log | tail -n 20; exit 1; }
	@cat $(TABLES)/clock_tree_$(LEVEL).txt

# the clk_core tree's cells below its gates against the fanout-8 floor, from
# the table above; and a copy of that table with one gate row cut, which must
# fail
tree-floor:
	@python3 scripts/tree_floor.py $(TABLES)/clock_tree_$(LEVEL).txt > $(TABLES)/tree_floor_$(LEVEL).txt || { cat $(TABLES)/tree_floor_$(LEVEL).txt; exit 1; }
	@cat $(TABLES)/tree_floor_$(LEVEL).txt

test-tree-floor:
	@mkdir -p $(TABLES)/cases
	awk '/^clock gates:/ { section = 1 } section && /_gate/ && !done { done = 1; next } 1' \
	  $(TABLES)/clock_tree_$(LEVEL).txt > $(TABLES)/cases/gate_row_cut.txt
	@if python3 scripts/tree_floor.py $(TABLES)/cases/gate_row_cut.txt > $(TABLES)/cases/gate_row_cut.log 2>&1; then \
	  echo "the tree floor passed a table with one gate row cut"; exit 1; \
	else grep "TREE FLOOR FAIL" $(TABLES)/cases/gate_row_cut.log; echo "the tree floor rejected a table with one gate row cut, as expected"; fi

# copies of the power file cut mid-line and at a line end, one with a total
# doubled, and a missing one, each of which must fail
test-power-table:
	@mkdir -p $(TABLES)/cases
	head -c $$(( $$(stat -c %s $(POWER_INSTANCES)) / 2 + 7 )) $(POWER_INSTANCES) > $(TABLES)/cases/cut_mid_line.tsv
	head -n $$(( $$(wc -l < $(POWER_INSTANCES)) / 2 )) $(POWER_INSTANCES) > $(TABLES)/cases/cut_line_end.tsv
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$6 > 0 && !done { $$6 = 2 * $$6; done = 1 } 1' $(POWER_INSTANCES) > $(TABLES)/cases/doubled_total.tsv
	@for case in cut_mid_line cut_line_end doubled_total missing; do \
	  if $(call power_table,$(TABLES)/cases/$$case.tsv) > $(TABLES)/cases/$$case.log 2>&1; then \
	    echo "the power table passed $$case.tsv"; exit 1; \
	  else grep "POWER TABLE FAIL" $(TABLES)/cases/$$case.log || { cat $(TABLES)/cases/$$case.log; exit 1; }; fi; \
	done; echo "the power table rejected every damaged power file, as expected"

# both levels, the unit counts and the tables in one record
RECORD ?= $(TABLES)/release.txt
RECORD_SOURCE ?= the working tree
tables_make = $(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST))
record_command = make $(if $(filter-out Makefile,$(MAKEFILE_LIST)),$(addprefix -f ,$(MAKEFILE_LIST)) )release-tables \
  BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD) ECO_150_BUILD=$(ECO_150_BUILD) TABLES=$(TABLES) RECORD=$(RECORD) RECORD_SOURCE='$(RECORD_SOURCE)'
table_levels = $(notdir $(BUILD)) $(notdir $(ECO_BUILD)) $(notdir $(ECO_150_BUILD))

release-tables:
	$(tables_make) power-table clock-tree-table tree-floor
	$(tables_make) power-table clock-tree-table BUILD=$(ECO_BUILD) CLK_CORE_PERIOD=$(ECO_PERIOD) TABLES=$(TABLES)
	$(tables_make) power-table clock-tree-table BUILD=$(ECO_150_BUILD) CLK_CORE_PERIOD=$(ECO_150_PERIOD) TABLES=$(TABLES)
	$(tables_make) unit-counts BUILD=$(TABLES)
	@{ echo "generated by $(record_command), from $(RECORD_SOURCE)"; \
	  for level in $(table_levels); do echo; cat $(TABLES)/power_$$level.txt; done; \
	  echo; echo "cells by unit from make unit-counts (synthesis that keeps the hierarchy)"; cat $(TABLES)/unit_counts/units.txt; \
	  for level in $(table_levels); do echo; cat $(TABLES)/clock_tree_$$level.txt; done; \
	  echo; echo "fanout floor of the base's clk_core tree from make tree-floor"; cat $(TABLES)/tree_floor_$(notdir $(BUILD)).txt; \
	} > $(RECORD)
	@echo "$(RECORD) written"

# memory clocks on the free-running trees, after the tree and once routed
.PHONY: check-memory-clocks test-check-memory-clocks gate-enables test-gate-enables
MEMORY_CLOCK_ODBS ?= $(BUILD)/cts.odb $(BUILD)/final.odb
check-memory-clocks: $(MEMORY_CLOCK_ODBS)
	@for odb in $(MEMORY_CLOCK_ODBS); do \
	  CHECK_ODB=$$odb $(OPENROAD) -exit -no_init -no_splash scripts/check_memory_clocks.tcl || exit 1; \
	done

# one memory clocked from a net below a clock gate, and one from the slow
# tree, in copies of each database, each of which must fail
test-check-memory-clocks: $(MEMORY_CLOCK_ODBS)
	@mkdir -p $(BUILD)/cases
	@for odb in $(MEMORY_CLOCK_ODBS); do for kind in gate slow; do \
	  copy=$(BUILD)/cases/memory_clock_$${kind}_$$(basename $$odb); \
	  CASE_KIND=$$kind CASE_ODB=$$odb CASE_COPY=$$copy $(OPENROAD) -exit -no_init -no_splash tests/cases/memory_clock_below_gate.tcl \
	    > $${copy%.odb}_case.log 2>&1 || { tail -n 20 $${copy%.odb}_case.log; exit 1; }; \
	  if CHECK_ODB=$$copy $(OPENROAD) -exit -no_init -no_splash scripts/check_memory_clocks.tcl > $${copy%.odb}.log 2>&1; then \
	    echo "the memory clock check passed a memory clocked from the wrong net in $$copy"; exit 1; \
	  elif grep -q "^FAIL .*\(sg13g2_slgcp\|tree of u_slow_clock_mux\)" $${copy%.odb}.log; then \
	    grep "^FAIL" $${copy%.odb}.log; echo "the memory clock check rejected $$copy, as expected"; \
	  else tail -n 20 $${copy%.odb}.log; echo "the memory clock check failed on $$copy for another reason"; exit 1; fi; \
	done; done

# setup at every clock gate's enable at the 150 MHz period, and at a period
# too short for them, which must fail
GATE_PERIOD ?= 6.667
GATE_SHORT_PERIOD ?= 3.0
gate-enables: $(BUILD)/cts.odb
	GATE_PERIOD=$(GATE_PERIOD) $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash scripts/gate_enables.tcl \
	  > $(BUILD)/gate_enables.log 2>&1 || { tail -n 30 $(BUILD)/gate_enables.log; exit 1; }
	@cat $(BUILD)/gate_enables.txt; tail -n 1 $(BUILD)/gate_enables.log

test-gate-enables: $(BUILD)/cts.odb
	@mkdir -p $(BUILD)/cases
	@if GATE_PERIOD=$(GATE_SHORT_PERIOD) GATE_PREFIX=$(BUILD)/cases/gate_enables_short $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash \
	    scripts/gate_enables.tcl > $(BUILD)/cases/gate_enables_short.log 2>&1; then \
	  echo "the gate enable check passed at $(GATE_SHORT_PERIOD) ns"; exit 1; \
	elif grep -q "^FAIL .*/GATE setup slack" $(BUILD)/cases/gate_enables_short.txt; then \
	  grep -c "^FAIL .*/GATE setup slack" $(BUILD)/cases/gate_enables_short.txt | sed 's/$$/ gates fail setup/'; \
	  echo "the gate enable check rejected a $(GATE_SHORT_PERIOD) ns period, as expected"; \
	else tail -n 20 $(BUILD)/cases/gate_enables_short.log; echo "the gate enable check failed at $(GATE_SHORT_PERIOD) ns without a slack"; exit 1; fi

# read-capture setup slack of every memory at the 150 MHz period against its
# margin in doc/memory_leads.txt, on the routed base with the flow's SPEF or
# on the post-tree database with estimated wires
.PHONY: memory-leads test-memory-leads
MEMORY_LEAD_ODB ?= $(BUILD)/final.odb
MEMORY_LEAD_SPEF ?= $(if $(filter $(BUILD)/final.odb,$(MEMORY_LEAD_ODB)),$(BUILD)/final.spef)
MEMORY_LEAD_PERIOD ?= 6.667
memory_lead_prefix = $(BUILD)/memory_leads_$(basename $(notdir $(or $(MEMORY_LEAD_SPEF),$(MEMORY_LEAD_ODB))))_$(MEMORY_LEAD_PERIOD)

# memory_leads PREFIX ODB SPEF: the report into PREFIX.txt, true when every memory passes
memory_leads = rm -f $(1).txt; MEMORY_LEAD_PREFIX=$(1) MEMORY_LEAD_ODB=$(2) MEMORY_LEAD_SPEF=$(3) MEMORY_LEAD_PERIOD=$(MEMORY_LEAD_PERIOD) \
  $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash scripts/memory_leads.tcl > $(1).log 2>&1

memory-leads:
	@$(call memory_leads,$(memory_lead_prefix),$(MEMORY_LEAD_ODB),$(MEMORY_LEAD_SPEF)) || { \
	  if [ -f $(memory_lead_prefix).txt ]; then cat $(memory_lead_prefix).txt; else tail -n 20 $(memory_lead_prefix).log; fi; exit 1; }
	@cat $(memory_lead_prefix).txt

# A copy of the post-tree database in which one memory that passes on the
# original is clocked from the leaf of the latest core register. The report
# must fail on that memory's slack, and on no other memory than on the original.
MEMORY_LEAD_CASE_ODB ?= $(BUILD)/cts.odb
MEMORY_LEAD_CASE_MEMORY ?= u_reference.u_golden.u_macro
test-memory-leads:
	@mkdir -p $(BUILD)/cases
	@CASE_ODB=$(MEMORY_LEAD_CASE_ODB) CASE_MEMORY='$(MEMORY_LEAD_CASE_MEMORY)' CASE_COPY=$(BUILD)/cases/late_memory_clock.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/late_memory_clock.tcl > $(BUILD)/cases/late_memory_clock_case.log 2>&1 \
	  || { tail -n 20 $(BUILD)/cases/late_memory_clock_case.log; exit 1; }
	@grep "A_CLK moved" $(BUILD)/cases/late_memory_clock_case.log
	@original=$(BUILD)/cases/late_memory_clock_original; copy=$(BUILD)/cases/late_memory_clock; memory='$(MEMORY_LEAD_CASE_MEMORY)'; \
	$(call memory_leads,$$original,$(MEMORY_LEAD_CASE_ODB),); \
	if ! grep -q "^MEMORY LEADS" $$original.txt 2>/dev/null; then \
	  tail -n 20 $$original.log; echo "the memory lead report gave no verdict on the original"; exit 1; fi; \
	if grep "^FAIL" $$original.txt | grep -v "below its margin"; then \
	  echo "the memory lead report failed on the original for another reason"; exit 1; fi; \
	if grep -qF "FAIL $$memory:" $$original.txt; then echo "$$memory already fails on the original"; exit 1; fi; \
	if $(call memory_leads,$$copy,$(BUILD)/cases/late_memory_clock.odb,); then \
	  echo "the memory lead report passed a memory clocked from a late leaf"; exit 1; fi; \
	if ! grep -q "^MEMORY LEADS FAIL" $$copy.txt 2>/dev/null; then \
	  tail -n 20 $$copy.log; echo "the memory lead report gave no verdict on the copy"; exit 1; fi; \
	if grep "^FAIL" $$copy.txt | grep -v "below its margin"; then \
	  echo "the memory lead report failed on the copy for another reason"; exit 1; fi; \
	if [ "$$(grep "^FAIL" $$original.txt | cut -d: -f1 | sort)" != "$$(grep "^FAIL" $$copy.txt | grep -vF "FAIL $$memory:" | cut -d: -f1 | sort)" ]; then \
	  echo "the memory lead report failed on another memory in the copy than on the original"; exit 1; fi; \
	if grep -F "FAIL $$memory: slack" $$copy.txt; then \
	  echo "the memory lead report rejected $$memory clocked from a late leaf, as expected"; \
	else echo "the memory lead report did not fail on $$memory"; exit 1; fi

# the routed base's own timing at the 150 MHz period, by endpoint group
.PHONY: period-report before-tables
PERIOD_REPORT_PERIOD ?= 6.667
period-report:
	@PERIOD_REPORT_PERIOD=$(PERIOD_REPORT_PERIOD) $(OPENROAD) -threads $(NUM_THREADS) -exit -no_init -no_splash \
	  scripts/period_report.tcl > $(BUILD)/period_$(PERIOD_REPORT_PERIOD).log 2>&1 \
	  || { tail -n 20 $(BUILD)/period_$(PERIOD_REPORT_PERIOD).log; exit 1; }
	@cat $(BUILD)/period_$(PERIOD_REPORT_PERIOD).txt

# The base's tree, power, insertion delays, timing at the 150 MHz period and
# memory leads in one record. A memory short of its margin is a figure of
# the record, so only a report that could not be made stops it.
BEFORE_RECORD ?= $(TABLES)/before.txt
BEFORE_SOURCE ?= the working tree
before_command = make $(if $(filter-out Makefile,$(MAKEFILE_LIST)),$(addprefix -f ,$(MAKEFILE_LIST)) )before-tables \
  BUILD=$(BUILD) TABLES=$(TABLES) BEFORE_RECORD=$(BEFORE_RECORD) BEFORE_SOURCE='$(BEFORE_SOURCE)'
before-tables:
	$(tables_make) power-table clock-tree-table clock-report period-report
	@$(tables_make) memory-leads > /dev/null 2>&1 || { grep -q "^MEMORY LEADS FAIL" $(memory_lead_prefix).txt \
	  && ! grep "^FAIL" $(memory_lead_prefix).txt | grep -v "below its margin"; } \
	  || { echo "the memory lead report failed for another reason than a margin"; exit 1; }
	@{ echo "generated by $(before_command), from $(BEFORE_SOURCE)"; \
	  echo; cat $(TABLES)/clock_tree_$(LEVEL).txt; \
	  echo; cat $(TABLES)/power_$(LEVEL).txt; \
	  echo; echo "insertion delay from make clock-report (the flow's extraction)"; \
	  for corner in slow fast; do echo; cat $(BUILD)/clock_func_$$corner.txt; done; \
	  echo; echo "setup from make period-report"; cat $(BUILD)/period_$(PERIOD_REPORT_PERIOD).txt; \
	  echo; echo "read captures from make memory-leads"; cat $(memory_lead_prefix).txt; \
	} > $(BEFORE_RECORD)
	@echo "$(BEFORE_RECORD) written"

# feed points at the chip's TopMetal2 straps, committed as the sign-off
# configuration reads them
.PHONY: power-sources check-power-sources
power-sources: $(BUILD)/final.odb
	POWER_SOURCES=signoff/fofb.power.toml $(OPENROAD) -exit -no_init -no_splash scripts/power_sources.tcl

check-power-sources: $(BUILD)/final.odb
	$(OPENROAD) -exit -no_init -no_splash scripts/power_sources.tcl
	@if cmp -s $(BUILD)/power_sources.toml signoff/fofb.power.toml; then echo "signoff/fofb.power.toml matches the routed database"; \
	else echo "signoff/fofb.power.toml differs from the routed database: run make power-sources"; exit 1; fi

# Timing ECO levels at 125 and 150 MHz: a round on the routed 120 MHz base in
# a folder of each level's own, then fill and views as for the base. The 125
# MHz level keeps its targets without a suffix, and make eco builds both.
ECO_BUILD ?= build/fofb_125
ECO_PERIOD := 8.0
ECO_150_BUILD ?= build/fofb_150
ECO_150_PERIOD := 6.667
eco_levels := 125 150
eco_build_125 = $(ECO_BUILD)
eco_period_125 = $(ECO_PERIOD)
eco_build_150 = $(ECO_150_BUILD)
eco_period_150 = $(ECO_150_PERIOD)

# level_make FOLDER PERIOD: make in a level's folder, its final database as it is
level_make = $(MAKE) --no-print-directory -o $(1)/final.odb BUILD=$(1) CLK_CORE_PERIOD=$(2) MEMORY_CLOCK_ODBS=$(1)/final.odb

# eco_level LEVEL FOLDER PERIOD: round eco/timing_LEVEL.tcl, fill and views,
# and the level's own checks
define eco_level
.PHONY: eco-$(1) views-$(1) pin-orders-$(1) check-eco-size-$(1) test-check-eco-size-$(1) compare-views-$(1) test-compare-views-$(1)
eco-$(1): $(2)/final.odb

eco_$(1)_eco_inputs := $(BUILD)/final.odb $(common) flow/open.tcl flow/postroute.tcl flow/extract.tcl flow/test_hold_ends.tcl eco/timing_$(1).tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
eco_$(1)_eco_final_inputs := $(2)/eco.odb $(common) flow/open.tcl flow/final.tcl constraints/func.sdc

$(2)/%.inputs: FORCE | $(2)
	@{ sha256sum $$(eco_$(1)_$$*_inputs) && echo "LANES=$(LANES) ECO_PERIOD=$(3)"; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/eco.inputs: $(BUILD)/final.odb
$(2)/eco_final.inputs: $(2)/eco.odb

$(2):
	mkdir -p $$@

$(2)/eco.odb: $(2)/eco.inputs
	$$(call run_measured,env BUILD=$(2) BASE_BUILD=$(BUILD) CLK_CORE_PERIOD=$(3) $(OPENROAD) -exit -no_init,eco/timing_$(1).tcl,eco,$(2))
	@cat $(2)/eco_figures.txt

$(2)/final.odb: $(2)/eco_final.inputs
	$$(call run_measured,env BUILD=$(2) ROUTED_STAGE=eco CLK_CORE_PERIOD=$(3) $(OPENROAD) -exit -no_init,flow/final.tcl,final,$(2))
	@cat $(2)/final_figures.txt

views-$(1): $(2)/final.odb
	$$(call level_make,$(2),$(3)) views

pin-orders-$(1): $(2)/final.odb
	$$(call level_make,$(2),$(3)) pin-orders

check-eco-size-$(1): $(2)/eco.odb
	scripts/check_eco_size.py $(2)/eco_changes.txt $(2)/eco_figures.txt

# the change list with 4% of the instances and one more added, which must fail
test-check-eco-size-$(1): $(2)/eco.odb
	@mkdir -p $(2)/cases
	python3 tests/cases/oversized_eco.py $(2)/eco_changes.txt $(2)/eco_figures.txt $(2)/cases/oversized_eco.txt
	@if scripts/check_eco_size.py $(2)/cases/oversized_eco.txt $(2)/eco_figures.txt > $(2)/cases/oversized_eco.log 2>&1; then \
	  echo "the ECO size check passed an oversized change list"; exit 1; \
	else grep "ECO SIZE FAIL" $(2)/cases/oversized_eco.log; echo "the ECO size check rejected an oversized change list, as expected"; fi

# The base's views are written again at the level's period for the
# comparison, since the timing models follow the constraints as well as the
# layout. Written from the release 1.1 base at 6.667 ns, the slow model
# differed from the one at 8.333 ns in one entry, by 0.00001 ns.
$(2)/base/views/fofb_slow.lib: $(BUILD)/final.odb $(common) flow/views.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc | $(2)
	mkdir -p $(2)/base
	for file in final.odb final.spef final.v final.gds; do ln -sf $(abspath $(BUILD))/$$$$file $(2)/base/$$$$file; done
	$$(call level_make,$(2)/base,$(3)) views

# the level's views against the base's at the same period, with the change
# list naming every instance that differs
compare-views-$(1): $(2)/base/views/fofb_slow.lib
	python3 scripts/compare_views.py $(2)/base/views $(2)/views $(2)/eco_changes.txt

# a copy of the level's views with one buffer that the change list lacks,
# which must fail on that buffer, and one whose slow model states an area 1%
# larger, which must fail on the area
test-compare-views-$(1): $(2)/base/views/fofb_slow.lib
	@mkdir -p $(2)/cases
	python3 tests/cases/extra_buffer.py $(2)/views $(2)/cases/extra_buffer
	@if python3 scripts/compare_views.py $(2)/base/views $(2)/cases/extra_buffer $(2)/eco_changes.txt \
	    > $(2)/cases/extra_buffer.log 2>&1; then \
	  echo "the views comparison passed a buffer that the change list lacks"; exit 1; \
	elif grep "VIEWS DIFFER netlist: extra_case_buffer " $(2)/cases/extra_buffer.log; then \
	  echo "the views comparison rejected a buffer that the change list lacks, as expected"; \
	else tail -n 20 $(2)/cases/extra_buffer.log; echo "the views comparison failed without naming the extra buffer"; exit 1; fi
	python3 tests/cases/raised_area.py $(2)/views $(2)/cases/raised_area
	@if python3 scripts/compare_views.py $(2)/base/views $(2)/cases/raised_area $(2)/eco_changes.txt \
	    > $(2)/cases/raised_area.log 2>&1; then \
	  echo "the views comparison passed a model area 1% larger"; exit 1; \
	elif grep "VIEWS DIFFER model slow: .*area" $(2)/cases/raised_area.log; then \
	  echo "the views comparison rejected a model area 1% larger, as expected"; \
	else tail -n 20 $(2)/cases/raised_area.log; echo "the views comparison failed without naming the area"; exit 1; fi
endef

# A level whose folder is the build folder is being checked by level_make,
# which needs none of its rules.
$(foreach level,$(eco_levels),$(if $(filter $(eco_build_$(level)),$(BUILD)),,\
  $(eval $(call eco_level,$(level),$(eco_build_$(level)),$(eco_period_$(level))))))

.PHONY: eco check-eco-size test-check-eco-size compare-views test-compare-views
eco: $(addprefix eco-,$(eco_levels))
check-eco-size: check-eco-size-125
test-check-eco-size: test-check-eco-size-125
compare-views: compare-views-125
test-compare-views: test-compare-views-125

# every level from a clean checkout: pin orders, final views, the sign-off
# command and every own check, each run whatever the others gave. The pin
# orders come first, since sign-off compares them with the committed ones.
# The sign-off runs then go at most SIGNOFF_PARALLEL at a time, four jobs
# each on the 15 cores, with the own checks beside them, and each must end in
# SIGNOFF PASS. Three side by side ran out of the machine's 47 GB: with the DRC
# decks of all three levels running, the kernel killed one level's run at
# about 7 GB, and its log ended without a verdict.
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 2
signoff_levels := fofb $(addprefix fofb_,$(eco_levels))
SIGNOFF_OWN_CHECKS := check-four-state test-check-four-state check-floorplan test-check-floorplan \
  check-floorplan-routed check-scan-shift test-scan-shift clock-report test-clock-report check-tm2 test-check-tm2 \
  check-power-sources views read-views test-read-views liberty-check test-liberty-check \
  $(addprefix check-eco-size-,$(eco_levels)) $(addprefix test-check-eco-size-,$(eco_levels)) \
  compare-arithmetic test-compare-arithmetic check-memory-clocks test-check-memory-clocks gate-enables test-gate-enables \
  memory-leads test-memory-leads test-clock-tree-picture
ECO_OWN_CHECKS := check-floorplan-routed check-scan-shift clock-report check-tm2 check-power-sources views read-views \
  liberty-check check-memory-clocks
LEVEL_OWN_CHECKS := $(foreach level,$(eco_levels),compare-views-$(level) test-compare-views-$(level))
signoff: final eco
	@failed=""; runs=""; mkdir -p build/signoff; rm -f $(foreach level,$(signoff_levels),build/signoff/$(level).log); \
	$(MAKE) --no-print-directory pin-orders || failed="$$failed pin-orders"; \
	for level in $(eco_levels); do $(MAKE) --no-print-directory pin-orders-$$level || failed="$$failed pin-orders-$$level"; done; \
	printf '%s\n' $(signoff_levels) | xargs -P $(SIGNOFF_PARALLEL) -I LEVEL \
	  sh -c 'signoff run signoff/LEVEL.toml -j $(SIGNOFF_JOBS) --out build/signoff/LEVEL $(SIGNOFF_ARGS) > build/signoff/LEVEL.log 2>&1' & \
	runs=$$!; \
	for target in $(SIGNOFF_OWN_CHECKS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	$(foreach level,$(eco_levels),for target in $(ECO_OWN_CHECKS); do \
	  $(call level_make,$(eco_build_$(level)),$(eco_period_$(level))) $$target || failed="$$failed $(level):$$target"; done; )\
	for target in $(LEVEL_OWN_CHECKS); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	wait $$runs || failed="$$failed signoff-runs"; \
	tail -n 40 $(foreach level,$(signoff_levels),build/signoff/$(level).log); \
	for level in $(signoff_levels); do \
	  tail -n 1 build/signoff/$$level.log | grep -q "^SIGNOFF PASS $$level:" || failed="$$failed verdict-$$level"; \
	  case "$(SIGNOFF_ARGS)" in *--record*) grep -q "^$$level," runs/signoff.csv || failed="$$failed record-$$level";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every own check passed and every level gave SIGNOFF PASS"

.PHONY: signoff

# layout, placement density and clock tree pictures of the routed base, and
# their committed copies
.PHONY: tree-floor test-tree-floor
.PHONY: pictures update-pictures test-clock-tree-picture
picture_lefs = $$(echo 'source flow/config.tcl; puts [join [concat $$tech_lef $$cell_lef $$macro_lefs] ,]' | tclsh)
layout_pictures := $(BUILD)/pictures/fofb_routed.png $(BUILD)/pictures/closure_density.png
picture_files := $(layout_pictures) $(BUILD)/pictures/clock_tree.png
pictures: $(picture_files)

$(layout_pictures) &: $(BUILD)/final.odb scripts/layout_picture.py $(common)
	@mkdir -p $(BUILD)/pictures
	lefs=$(picture_lefs) && \
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/final.def -rd lefs=$$lefs \
	  -rd layout=$(BUILD)/pictures/fofb_routed.png -rd density=$(BUILD)/pictures/closure_density.png
	@ls -l $(layout_pictures)

$(BUILD)/pictures/clock_tree.png: $(BUILD)/final.odb scripts/clock_tree_picture.py $(common)
	@mkdir -p $(BUILD)/pictures
	lefs=$(picture_lefs) && \
	klayout -zz -r scripts/clock_tree_picture.py -rd def_file=$(BUILD)/final.def -rd lefs=$$lefs -rd picture=$@
	@ls -l $@

update-pictures: $(picture_files)
	@mkdir -p runs/images
	cp $(BUILD)/pictures/fofb_routed.png doc/images/fofb_routed.png
	cp $(BUILD)/pictures/closure_density.png runs/images/release-1.2-density.png
	cp $(BUILD)/pictures/clock_tree.png doc/images/clock_tree.png

# the routed base's DEF with its trunk renamed, which the clock tree picture
# must refuse
test-clock-tree-picture: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/missing_trunk.py $(BUILD)/final.def $(BUILD)/cases/missing_trunk.def
	@lefs=$(picture_lefs); \
	if klayout -zz -r scripts/clock_tree_picture.py -rd def_file=$(BUILD)/cases/missing_trunk.def -rd lefs=$$lefs \
	    -rd picture=$(BUILD)/cases/missing_trunk.png > $(BUILD)/cases/missing_trunk.log 2>&1; then \
	  echo "the clock tree picture drew a DEF without a trunk"; exit 1; \
	elif grep "clock tree picture: no trunk net" $(BUILD)/cases/missing_trunk.log; then \
	  echo "the clock tree picture refused a DEF without a trunk, as expected"; \
	else tail -n 20 $(BUILD)/cases/missing_trunk.log; echo "the clock tree picture failed on a DEF without a trunk for another reason"; exit 1; fi
