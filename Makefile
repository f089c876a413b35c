DESIGN := becrux_tme
BUILD := build/$(DESIGN)
export BUILD_DIR := $(BUILD)

SOURCES := rtl/tme_pkg.sv $(filter-out rtl/tme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SOURCES

YOSYS ?= yosys
OPENROAD_BIN ?= openroad
OPENROAD := $(OPENROAD_BIN) -no_init -exit

# A stage runs again only when the content of its inputs or the tool changes. Each stage's inputs are
# hashed into a stamp file, which is rewritten, and so gets a new date, only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan pdn place scan cts groute route eco final b0 checks-b0 signoff-b0 reports views views-a0 views-b0 checks check-tests signoff bumps ir-floorplan bumps-test ir-floorplan-test model test \
	ci-flow check-floorplan check-floorplan-test picture FORCE

all: final

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
scan: $(BUILD)/scan.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.gds

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(SOURCES) flow/synth.tcl flow/kit.tcl,$(YOSYS) -V)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl flow/kit.tcl,$(OPENROAD_BIN) -version)

$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pdn.tcl flow/kit.tcl,$(OPENROAD_BIN) -version)

$(BUILD)/place.stamp: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/place.tcl flow/kit.tcl flow/layer_rc.tcl constraints/$(DESIGN)_func.sdc,$(OPENROAD_BIN) -version)

$(BUILD)/scan.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb flow/scan.tcl flow/kit.tcl flow/layer_rc.tcl constraints/$(DESIGN)_func.sdc,$(OPENROAD_BIN) -version)

$(BUILD)/cts.stamp: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb flow/cts.tcl flow/port_registers.tcl flow/kit.tcl flow/layer_rc.tcl constraints/$(DESIGN)_func.sdc,$(OPENROAD_BIN) -version)

$(BUILD)/groute.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/global_route.tcl flow/kit.tcl flow/layer_rc.tcl constraints/$(DESIGN)_func.sdc,$(OPENROAD_BIN) -version)

$(BUILD)/route.stamp: $(BUILD)/groute.odb FORCE
	$(call stamp,$(BUILD)/groute.odb flow/route.tcl flow/kit.tcl,$(OPENROAD_BIN) -version)

$(BUILD)/eco_edit.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb flow/eco_shift.tcl flow/eco.tcl flow/extract.tcl flow/port_buffer_names.tcl flow/kit.tcl flow/layer_rc.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc,$(OPENROAD_BIN) -version)

$(BUILD)/eco.stamp: $(BUILD)/eco_edit.odb FORCE
	$(call stamp,$(BUILD)/eco_edit.odb flow/eco_route.tcl flow/eco_route.sh flow/kit.tcl,$(OPENROAD_BIN) -version; echo threads $(ECO_ROUTE_THREADS))

$(BUILD)/eco_vt.stamp: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb flow/eco_vt.tcl flow/extract.tcl flow/port_buffer_names.tcl flow/kit.tcl constraints/$(DESIGN)_func.sdc,$(OPENROAD_BIN) -version)

$(BUILD)/eco_hold.stamp: $(BUILD)/eco_vt.odb FORCE
	$(call stamp,$(BUILD)/eco_vt.odb flow/eco_hold.tcl flow/port_buffer_names.tcl flow/kit.tcl flow/layer_rc.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc flow/eco_route.tcl flow/eco_route.sh,$(OPENROAD_BIN) -version; echo threads $(ECO_ROUTE_THREADS))

$(BUILD)/final.stamp: $(BUILD)/eco_hold.odb FORCE
	$(call stamp,$(BUILD)/eco_hold.odb flow/finish.tcl flow/stream_gds.py flow/kit.tcl,$(OPENROAD_BIN) -version)

# The ECO in two steps: flow/eco_shift.tcl finds the hold buffers that the shift mode needs and
# flow/eco.tcl makes them and edits the database for the functional mode (both after the parasitics
# of the starting database are extracted in a session of their own), and flow/eco_route.sh runs a
# plain detailed route of the whole edited database, again with the nets of any pin that the router
# finds without access. $(1) is the build folder, $(2) the settings for the first step, $(3) its
# start. The router runs alone at this point of the flow,
# on 14 threads, a count pinned (and stamped) so that runs repeat.
ECO_ROUTE_THREADS := 14
define eco_edit
	EXTRACT_DB=$(3) EXTRACT_SPEF=$(1)/eco_routed.spef $(OPENROAD) flow/extract.tcl > $(1)/eco_extract.log 2>&1 || \
	  { tail -20 $(1)/eco_extract.log; exit 1; }
	$(2) $(OPENROAD) flow/eco_shift.tcl > $(1)/eco_shift.log 2>&1 || { tail -20 $(1)/eco_shift.log; exit 1; }
	@grep '^eco_shift:' $(1)/eco_shift.log
	$(2) $(OPENROAD) flow/eco.tcl > $(1)/eco.log 2>&1 || { tail -20 $(1)/eco.log; exit 1; }
endef
define eco_route
	$(call route_edit,$(1),eco_edit,eco,eco_route)
endef
# $(1) the build folder, $(2) the edited database's name, $(3) the routed one's, $(4) the log's
define route_edit
	rm -f $(1)/$(4).log $(1)/$(4).log.*; \
	ECO_EDIT_DB=$(1)/$(2).odb ECO_OUT_DB=$(1)/$(3).odb ECO_DRC_REPORT=$(1)/$(3)_drc.rpt ECO_REPORT=$(1)/$(4).rpt \
	  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_LOG=$(1)/$(4).log OPENROAD_BIN=$(OPENROAD_BIN) \
	  sh flow/eco_route.sh || { tail -20 $(1)/$(4).log; exit 1; }
endef
# The hold round after the last step (flow/eco_hold.tcl), judged at FF one mode a session as
# sign-off judges it; its buffers, if any, are routed as the ECO's are. $(1) is the build folder, $(2)
# the settings of the revision.
define eco_hold
	rm -f $(1)/eco_hold_edit.odb
	for mode in shift func; do \
	  BUILD_DIR=$(1) ECO_HOLD_MODE=$$mode $(2) $(OPENROAD) flow/eco_hold.tcl > $(1)/eco_hold_$$mode.log 2>&1 || \
	    { tail -20 $(1)/eco_hold_$$mode.log; exit 1; }; \
	  grep '^eco_hold:' $(1)/eco_hold_$$mode.log; \
	done
	if [ -f $(1)/eco_hold_edit.odb ]; then \
	  $(call route_edit,$(1),eco_hold_edit,eco_hold,eco_hold_route); \
	else cp $(1)/eco_vt.odb $(1)/eco_hold.odb; fi
endef
# The last step: slew that the ECO route left near the limit is repaired by threshold swaps in place
# (flow/eco_vt.tcl), on parasitics extracted from the routed database in a session of their own.
define eco_vt
	EXTRACT_DB=$(1)/eco.odb EXTRACT_SPEF=$(1)/eco_final.spef $(OPENROAD) flow/extract.tcl > $(1)/eco_vt_extract.log 2>&1 || \
	  { tail -20 $(1)/eco_vt_extract.log; exit 1; }
	BUILD_DIR=$(1) $(2) $(OPENROAD) flow/eco_vt.tcl > $(1)/eco_vt.log 2>&1 || { tail -20 $(1)/eco_vt.log; exit 1; }
	@grep '^eco_vt:' $(1)/eco_vt.log
endef

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(YOSYS) -q -l $(BUILD)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; }

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }

$(BUILD)/groute.odb: $(BUILD)/groute.stamp
	$(OPENROAD) flow/global_route.tcl > $(BUILD)/groute.log 2>&1 || { tail -20 $(BUILD)/groute.log; exit 1; }

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(OPENROAD) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }

$(BUILD)/eco_edit.odb: $(BUILD)/eco_edit.stamp
	$(call eco_edit,$(BUILD),,$(BUILD)/route.odb)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call eco_route,$(BUILD))

$(BUILD)/eco_vt.odb: $(BUILD)/eco_vt.stamp
	$(call eco_vt,$(BUILD),)

$(BUILD)/eco_hold.odb: $(BUILD)/eco_hold.stamp
	$(call eco_hold,$(BUILD),)

$(BUILD)/final.gds: $(BUILD)/final.stamp
	$(OPENROAD) flow/finish.tcl > $(BUILD)/final.log 2>&1 || { tail -20 $(BUILD)/final.log; exit 1; }

# B0 stepping: a timing ECO on the finished A0 database against the B0 constraints, then finishing
# as for A0. The RTL, clock tree, macros and pins stay as A0 has them.
B0 := build/$(DESIGN)_b0
b0: $(B0)/final.gds

$(B0)/eco_edit.stamp: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.odb flow/eco_shift.tcl flow/eco.tcl flow/extract.tcl flow/port_buffer_names.tcl flow/kit.tcl flow/layer_rc.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc eco/b0.sdc,$(OPENROAD_BIN) -version)

$(B0)/eco.stamp: $(B0)/eco_edit.odb FORCE
	$(call stamp,$(B0)/eco_edit.odb flow/eco_route.tcl flow/eco_route.sh flow/kit.tcl,$(OPENROAD_BIN) -version; echo threads $(ECO_ROUTE_THREADS))

$(B0)/eco_edit.odb: $(B0)/eco_edit.stamp
	$(call eco_edit,$(B0),BUILD_DIR=$(B0) ECO_START=$(BUILD)/final.odb ECO_SDC=eco/b0.sdc,$(BUILD)/final.odb)

$(B0)/eco.odb: $(B0)/eco.stamp
	$(call eco_route,$(B0))

$(B0)/eco_vt.odb: $(B0)/eco_vt.stamp
	$(call eco_vt,$(B0),ECO_SDC=eco/b0.sdc)

$(B0)/eco_vt.stamp: $(B0)/eco.odb FORCE
	$(call stamp,$(B0)/eco.odb flow/eco_vt.tcl flow/extract.tcl flow/port_buffer_names.tcl flow/kit.tcl constraints/$(DESIGN)_func.sdc eco/b0.sdc,$(OPENROAD_BIN) -version)

$(B0)/eco_hold.stamp: $(B0)/eco_vt.odb FORCE
	$(call stamp,$(B0)/eco_vt.odb flow/eco_hold.tcl flow/port_buffer_names.tcl flow/kit.tcl flow/layer_rc.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc eco/b0.sdc flow/eco_route.tcl flow/eco_route.sh,$(OPENROAD_BIN) -version; echo threads $(ECO_ROUTE_THREADS))

$(B0)/eco_hold.odb: $(B0)/eco_hold.stamp
	$(call eco_hold,$(B0),ECO_SDC=eco/b0.sdc)

$(B0)/final.stamp: $(B0)/eco_hold.odb FORCE
	$(call stamp,$(B0)/eco_hold.odb flow/finish.tcl flow/stream_gds.py flow/kit.tcl,$(OPENROAD_BIN) -version)

$(B0)/final.gds: $(B0)/final.stamp
	BUILD_DIR=$(B0) $(OPENROAD) flow/finish.tcl > $(B0)/final.log 2>&1 || { tail -20 $(B0)/final.log; exit 1; }

# clock and timing reports of a stage, one corner a session
STAGE ?= final
reports:
	for corner in SS FF; do \
	  CORNER=$$corner STAGE=$(STAGE) $(OPENROAD) flow/report_clock.tcl > $(BUILD)/$(STAGE)_clock_$$corner.log 2>&1 || exit 1; \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode STAGE=$(STAGE) $(OPENROAD) flow/report_timing.tcl > $(BUILD)/$(STAGE)_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done

# the bump feed points for sign-off, written from the grid into signoff/
bumps: $(BUILD)/pdn.odb
	$(OPENROAD) flow/bumps.tcl > $(BUILD)/bumps.log 2>&1 || { tail -20 $(BUILD)/bumps.log; exit 1; }
	@tail -2 $(BUILD)/bumps.log

# static drop at floorplan, fed at the bumps, against the limit
ir-floorplan: $(BUILD)/pdn.odb signoff/$(DESIGN).bumps.toml
	@$(OPENROAD) flow/ir_floorplan.tcl > $(BUILD)/ir_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(drop|FAIL)|Error' $(BUILD)/ir_floorplan.log; exit $$status

# The generator must reject tests/cases/bumps_bad.def, whose VSS straps stop at the height of the
# notch, and the drop check must fail on tests/cases/ir_one_corner.toml, which feeds one corner only.
bumps-test:
	@mkdir -p $(BUILD)/bumps_bad
	@if BUILD_DIR=$(BUILD)/bumps_bad BUMPS_DB=tests/cases/bumps_bad.def BUMPS_TOML=$(BUILD)/bumps_bad/bumps.toml \
	    $(OPENROAD) flow/bumps.tcl > $(BUILD)/bumps_bad.log 2>&1; then \
	  echo "bumps: 0 passed, 1 failed"; exit 1; fi
	@grep -q "without an M9 strap.*VSS at (114.54, 264.54)" $(BUILD)/bumps_bad.log || { \
	  echo "bumps: 0 passed, 1 failed"; exit 1; }
	@echo "bumps: 1 passed, 0 failed"

ir-floorplan-test: $(BUILD)/pdn.odb
	@mkdir -p $(BUILD)/ir_one_corner
	@if BUILD_DIR=$(BUILD)/ir_one_corner IR_DB=$(BUILD)/pdn.odb IR_SOURCES=tests/cases/ir_one_corner.toml \
	    $(OPENROAD) flow/ir_floorplan.tcl > $(BUILD)/ir_one_corner.log 2>&1; then \
	  echo "ir_floorplan: 0 passed, 1 failed"; exit 1; fi
	@for expected in "^FAIL VDD" "^FAIL VSS"; do \
	  grep -q "$$expected" $(BUILD)/ir_one_corner.log || { echo "missing: $$expected"; \
	    echo "ir_floorplan: 0 passed, 1 failed"; exit 1; }; done
	@echo "ir_floorplan: 1 passed, 0 failed"

# Hand-off views of each revision, in a folder of its own: GDS, abstract LEF and netlist, and at each
# corner the Liberty model, the SPEF and the SDC of each mode. OpenSTA then reads each SDC back on the
# written netlist, and checks the arcs of each Liberty model. $(1) is the build folder, $(2) the views
# folder, $(3) the settings of the revision.
VIEWS := build/views
STA ?= sta
define views
	mkdir -p $(2)/logs
	for corner in SS FF; do \
	  $(3) BUILD_DIR=$(1) VIEWS_DIR=$(2) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(2)/logs/views_$$corner.log 2>&1 || \
	    { tail -20 $(2)/logs/views_$$corner.log; exit 1; }; \
	  grep -E '^(forwarded|abstract)' $(2)/logs/views_$$corner.log; \
	  VIEWS_DIR=$(2) CORNER=$$corner $(STA) -no_init -exit flow/views_check.tcl > $(2)/logs/check_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|[a-z]+_rising:)' $(2)/logs/check_$$corner.log; \
	  test $$status = 0 || { tail -5 $(2)/logs/check_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    $(3) BUILD_DIR=$(1) VIEWS_DIR=$(2) CORNER=$$corner MODE=$$mode $(OPENROAD) flow/views.tcl \
	      > $(2)/logs/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(2)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	    grep -E "^$$mode at" $(2)/logs/views_$${mode}_$$corner.log; \
	    VIEWS_DIR=$(2) CORNER=$$corner MODE=$$mode $(STA) -no_init -exit flow/views_check.tcl \
	      > $(2)/logs/check_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(2)/logs/check_$${mode}_$$corner.log; \
	    test $$status = 0 || { tail -5 $(2)/logs/check_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
endef

views: views-a0 views-b0
views-a0: $(BUILD)/final.gds
	$(call views,$(BUILD),$(VIEWS)/$(DESIGN),)
views-b0: $(B0)/final.gds
	$(call views,$(B0),$(VIEWS)/$(DESIGN)_b0,ECO_SDC=eco/b0.sdc)

# The project's own checks on the finished design. Each prints its figure and a PASS or FAIL line, and
# all of them run before the target fails.
CHECKS := scan_shift reset_xsim vt_mix hold_area floorplan ir_floorplan
checks: $(BUILD)/final.gds
	@mkdir -p build/checks
	@failed=""; \
	tclsh signoff/checks/scan_shift.tcl > build/checks/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	tclsh signoff/checks/reset_xsim.tcl > build/checks/reset_xsim.log 2>&1 || failed="$$failed reset_xsim"; \
	$(OPENROAD) signoff/checks/vt_mix.tcl > build/checks/vt_mix.log 2>&1 || failed="$$failed vt_mix"; \
	$(OPENROAD) signoff/checks/hold_area.tcl > build/checks/hold_area.log 2>&1 || failed="$$failed hold_area"; \
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) flow/check_floorplan.tcl > build/checks/floorplan.log 2>&1 || failed="$$failed floorplan"; \
	$(MAKE) -s ir-floorplan > build/checks/ir_floorplan.log 2>&1 || failed="$$failed ir_floorplan"; \
	for check in $(CHECKS); do tail -3 build/checks/$$check.log; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# Each own check must fail on its bad input in tests/cases. The moved-cell check must also count the
# cells with escaped names in the eco_moved_escaped cases as moved, not as removed and added, and pass
# the good revision of that pair.
check-tests:
	@mkdir -p build/checks/bad build/checks/good
	@failed=""; rejected=""; miscounted=""; \
	CHECK_NETLIST=tests/cases/scan_shift_bad.v CHECK_CHAINS=tests/cases/scan_shift_bad_chains.txt CHECK_WORK=build/checks/bad/scan_shift \
	  tclsh signoff/checks/scan_shift.tcl > build/checks/bad/scan_shift.log 2>&1 && failed="$$failed scan_shift"; \
	CHECK_NETLIST=tests/cases/reset_xsim_bad.v CHECK_WORK=build/checks/bad/reset_xsim \
	  tclsh signoff/checks/reset_xsim.tcl > build/checks/bad/reset_xsim.log 2>&1 && failed="$$failed reset_xsim"; \
	CHECK_DB=tests/cases/vt_mix_bad.def $(OPENROAD) signoff/checks/vt_mix.tcl > build/checks/bad/vt_mix.log 2>&1 && failed="$$failed vt_mix"; \
	CHECK_DB=tests/cases/hold_area_bad.def $(OPENROAD) signoff/checks/hold_area.tcl > build/checks/bad/hold_area.log 2>&1 && failed="$$failed hold_area"; \
	CHECK_START=tests/cases/eco_moved_start.def CHECK_DB=tests/cases/eco_moved_bad.def \
	  $(OPENROAD) signoff/checks/eco_moved.tcl > build/checks/bad/eco_moved.log 2>&1 && failed="$$failed eco_moved"; \
	CHECK_START=tests/cases/eco_moved_escaped_start.def CHECK_DB=tests/cases/eco_moved_escaped_bad.def \
	  $(OPENROAD) signoff/checks/eco_moved.tcl > build/checks/bad/eco_moved_escaped.log 2>&1 && failed="$$failed eco_moved_escaped"; \
	grep -qx "eco_moved: 1 added, 2 resized, 0 removed, 3 moved of 40 standard cells" build/checks/bad/eco_moved_escaped.log || \
	  miscounted="$$miscounted eco_moved_escaped"; \
	CHECK_START=tests/cases/eco_moved_escaped_start.def CHECK_DB=tests/cases/eco_moved_escaped_good.def \
	  $(OPENROAD) signoff/checks/eco_moved.tcl > build/checks/good/eco_moved_escaped.log 2>&1 || rejected="$$rejected eco_moved_escaped"; \
	if [ -n "$$failed" ]; then echo "own checks that passed a bad input:$$failed"; fi; \
	if [ -n "$$rejected" ]; then echo "own checks that failed a good input:$$rejected"; fi; \
	if [ -n "$$miscounted" ]; then echo "own checks with wrong figures on a test input:$$miscounted"; fi; \
	if [ -n "$$failed$$rejected$$miscounted" ]; then exit 1; fi; \
	echo "own checks: each failed on its bad input, and eco_moved passed its good input"

# Sign-off from the sources: every stage of A0 to GDS, then the sign-off command side by side with the
# reports and the own checks, and then B0 built from the finished A0 and signed off the same way. B0
# starts only once A0's command has ended: its ECO route (about 37 GB) beside the command (about 80 GB
# at -j 14) overfills the machine's memory and swap, and the command's RTL check then times out (run
# closure). A failing part does not stop the others, and the target fails at the end if any part of
# either revision failed.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds
	@mkdir -p build/checks
	$(SIGNOFF) run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -j $(JOBS) $(SIGNOFF_FLAGS) > build/signoff.log 2>&1 & \
	command=$$!; \
	$(MAKE) reports STAGE=final; reports=$$?; \
	$(MAKE) check-tests bumps-test ir-floorplan-test; tests=$$?; \
	$(MAKE) checks; checks=$$?; \
	wait $$command; verdict=$$?; \
	grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF' build/signoff.log; \
	$(MAKE) signoff-b0; b0=$$?; \
	echo "A0: reports $$reports, check tests $$tests, own checks $$checks, sign-off $$verdict; B0: $$b0"; \
	test $$reports = 0 && test $$tests = 0 && test $$checks = 0 && test $$verdict = 0 && test $$b0 = 0

# B0: the own checks on its database and netlist with the count of moved cells, beside the sign-off
# command on its own configuration
CHECKS_B0 := scan_shift reset_xsim vt_mix hold_area floorplan eco_moved
checks-b0: $(B0)/final.gds
	@mkdir -p build/checks/b0
	@failed=""; \
	CHECK_NETLIST=$(B0)/final.v CHECK_WORK=build/checks/b0/scan_shift \
	  tclsh signoff/checks/scan_shift.tcl > build/checks/b0/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	CHECK_NETLIST=$(B0)/final.v CHECK_WORK=build/checks/b0/reset_xsim \
	  tclsh signoff/checks/reset_xsim.tcl > build/checks/b0/reset_xsim.log 2>&1 || failed="$$failed reset_xsim"; \
	CHECK_DB=$(B0)/final.odb $(OPENROAD) signoff/checks/vt_mix.tcl > build/checks/b0/vt_mix.log 2>&1 || failed="$$failed vt_mix"; \
	CHECK_DB=$(B0)/final.odb $(OPENROAD) signoff/checks/hold_area.tcl > build/checks/b0/hold_area.log 2>&1 || failed="$$failed hold_area"; \
	CHECK_DB=$(B0)/final.odb $(OPENROAD) flow/check_floorplan.tcl > build/checks/b0/floorplan.log 2>&1 || failed="$$failed floorplan"; \
	CHECK_START=$(BUILD)/final.odb CHECK_DB=$(B0)/final.odb \
	  $(OPENROAD) signoff/checks/eco_moved.tcl > build/checks/b0/eco_moved.log 2>&1 || failed="$$failed eco_moved"; \
	for check in $(CHECKS_B0); do tail -3 build/checks/b0/$$check.log; done; \
	if [ -n "$$failed" ]; then echo "B0 checks failed:$$failed"; exit 1; fi

signoff-b0: $(B0)/final.gds
	@mkdir -p build/checks/b0
	$(SIGNOFF) run signoff/$(DESIGN)_b0.toml --out build/signoff/$(DESIGN)_b0 -j $(JOBS) $(SIGNOFF_FLAGS) > build/signoff_b0.log 2>&1 & \
	command=$$!; \
	$(MAKE) checks-b0; checks=$$?; \
	wait $$command; verdict=$$?; \
	grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF' build/signoff_b0.log; \
	echo "own checks $$checks, sign-off $$verdict"; \
	test $$checks = 0 && test $$verdict = 0

model:
	$(MAKE) -C model/murphi

# the test that CI runs
SIGNOFF ?= signoff
JOBS ?= 8
# The sign-off command's RTL checks run beside the flow through stitching, which needs none of their
# results; the early sign-off then reads the stitched database. The target fails if either part fails.
test:
	python3 -m pytest -q tests/model
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(JOBS) \
	  > build/signoff/ci.log 2>&1 & \
	command=$$!; \
	$(MAKE) check-floorplan-test check-tests && $(MAKE) ci-flow; flow=$$?; \
	wait $$command; verdict=$$?; \
	cat build/signoff/ci.log; \
	echo "flow and own check tests $$flow, sign-off $$verdict"; \
	test $$flow = 0 && test $$verdict = 0
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/scan.odb --out build/signoff/early -j $(JOBS)

# The flow through global placement and stitching. It fails on a constraint that names nothing (OpenSTA's
# 'not found' warnings), and place.tcl and the floorplan check fail on unconstrained endpoints, illegal
# macros and unconnected supplies.
ci-flow: scan
	@if grep -E '^\[WARNING STA-[0-9]+\] .*not found' $(BUILD)/place.log $(BUILD)/scan.log; then \
	  echo "ci-flow: the constraints name objects that do not exist"; exit 1; fi
	$(MAKE) check-floorplan

CHECK_DB ?= $(BUILD)/scan.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

# The check must reject tests/cases/floorplan_bad.def, which has a bank turned R90, pins on the wrong edges,
# a plain flop and no chains.
check-floorplan-test:
	@mkdir -p $(BUILD)
	@if CHECK_DB=tests/cases/floorplan_bad.def $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan: 0 passed, 1 failed"; exit 1; fi
	@for expected in "FAIL memories.*turned R90" "FAIL pins.*post_valid" "FAIL pins.*m_axi_awvalid" \
	    "FAIL scan flops.*still a plain flop" "FAIL chains.*did not run"; do \
	  grep -q "$$expected" $(BUILD)/floorplan_bad.log || { echo "missing: $$expected"; \
	    echo "check_floorplan: 0 passed, 1 failed"; exit 1; }; done
	@echo "check_floorplan: 1 passed, 0 failed"

FORCE:

# the README's layout picture, from the finished design
PYTHON_EXE ?= python3
picture: $(BUILD)/final.gds
	PICTURE_DB=$(BUILD)/final.odb PICTURE_BOXES=$(BUILD)/picture.boxes $(OPENROAD) flow/layout_boxes.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/picture.boxes doc/layout_final.png
