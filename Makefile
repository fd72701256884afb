# cardigan_cpe build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
NUM_CORES := 4

# One database, closed at CPE_PERIOD, is judged by both grades' sign-off
# configurations. The configuration of the 1.2 GHz grade serves the early
# and RTL checks.
SIGNOFF_CONFIG ?= signoff/cardigan_cpe_1g2.toml
SIGNOFF_CONFIGS ?= signoff/cardigan_cpe_1g2.toml signoff/cardigan_cpe.toml
RUN ?= build/flow/run
ORFS_WORK ?= build/flow/orfs
EARLY ?= build/flow/early

# Packages first, the table package ahead of them all
PACKAGES := rtl/cpe_tables_pkg.sv $(filter-out rtl/cpe_tables_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
VERILOG_FILES ?= $(abspath $(RTL))
FLOW_SCRIPTS := flow/setup.tcl flow/vt_cap.tcl flow/soc_grid.tcl flow/cardigan_cpe.sdc flow/cardigan_cpe_flow.sdc flow/stage.sh

export CPE_RESULTS := $(abspath $(RUN))
export CPE_FLOW_DIR := $(abspath flow)
export CPE_NETLIST := $(CPE_RESULTS)/1_synth.v
# Threshold voltages open to the flow. With SL, the repair steps may use
# SLVT, held to the cap of flow/vt_cap.tcl; the tree stays out of it.
export CPE_VT ?= L R SL
# The functional period in ps that the flow closes: 1000 (1.0 GHz), or 833
# (1.2 GHz), whose database also serves 1.0 GHz once it closes
export CPE_PERIOD ?= 1000

# Synthesis
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN, whose twin is SDFH.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_RESULTS := $(abspath $(ORFS_WORK))/results/asap7/cardigan_cpe/base
ORFS_REPORTS := $(abspath $(ORFS_WORK))/reports/asap7/cardigan_cpe/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" VERILOG_FILES="$(VERILOG_FILES)"

STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan pdn scan global_place repair spares place early check check-bad test ci clean-flow

synth:
	@$(STAGE) synth $(RUN)/1_synth.v $(VERILOG_FILES) flow/config.mk flow/synth_canonicalize.tcl -- \
	  bash -c 'rm -rf $(abspath $(ORFS_WORK)) && $(ORFS) synth && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(CPE_NETLIST) && cp $(ORFS_REPORTS)/synth_stat.txt $(CPE_RESULTS)/1_synth_stat.txt'

floorplan: synth
	@$(STAGE) floorplan $(RUN)/2_floorplan.odb $(CPE_NETLIST) flow/floorplan.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(RUN)/3_pdn.odb $(RUN)/2_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/pdn.tcl

scan: pdn
	@$(STAGE) scan $(RUN)/4_scan.odb $(RUN)/3_pdn.odb flow/scan.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/scan.tcl

global_place: scan
	@$(STAGE) global_place $(RUN)/5_global_place.odb $(RUN)/4_scan.odb flow/place.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/place.tcl

repair: global_place
	@$(STAGE) repair $(RUN)/6_repair.odb $(RUN)/5_global_place.odb flow/repair.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/repair.tcl

spares: repair
	@$(STAGE) spares $(RUN)/6_spares.odb $(RUN)/6_repair.odb flow/spares.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/spares.tcl
	@grep -h '^spares:' $(RUN)/logs/spares.log

place: spares
	@$(STAGE) detail_place $(RUN)/placed.odb $(RUN)/6_spares.odb flow/detail_place.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/detail_place.tcl
	@$(STAGE) report_place $(RUN)/reports/placed_timing.txt $(RUN)/placed.odb flow/report_place.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/report_place.tcl
	@$(STAGE) picture $(RUN)/reports/placed.png $(RUN)/placed.odb flow/picture.tcl flow/picture.py $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/picture.tcl
	@grep -h '^placed:' $(RUN)/logs/report_place.log

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D run=$(RUN) --early $(RUN)/placed.odb --out $(EARLY)

# Floorplan and scan targets on the placed design
check: place
	@$(OPENROAD) scripts/check_floorplan.tcl | grep -E '^(ok|FAIL|check_floorplan)'

# The same check on a copy with a turned bank, a moved pin and a broken
# chain must fail on exactly those.
BAD = $(CHECKS)/floorplan_bad
check-bad: place
	@mkdir -p $(BAD)
	@CPE_CHECK_DB=$(abspath $(BAD))/placed.odb $(OPENROAD) scripts/damage_floorplan.tcl > $(BAD)/damage.log 2>&1
	@if CPE_CHECK_DB=$(abspath $(BAD))/placed.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/check.log 2>&1; then \
	  echo "check-bad: the damaged floorplan passed" >&2; exit 1; fi
	@grep -q '^FAIL lane . history bank is R0' $(BAD)/check.log
	@grep -q '^FAIL pin s_axis_tdata\[0\] is off its edge' $(BAD)/check.log
	@grep -q '^FAIL chain . does not reach scan_out' $(BAD)/check.log
	@grep '^FAIL' $(BAD)/check.log
	@echo "check-bad: the damaged floorplan fails as it should"

# CI: the RTL groups of sign-off (bench, coverage, mutants), the macro clock
# check and the scan shift test of the RTL's assertions, each with its
# damaged RTL, on their pinned threads beside the flow to detailed placement,
# the early sign-off on the placed database and the floorplan check with its
# damaged copy. The 1.0 GHz configuration is read and validated too.
TEST_RTL ?= build/test/rtl
.PHONY: test-rtl test-flow
test:
	@$(MAKE) --no-print-directory -j 2 test-rtl test-flow

test-rtl:
	signoff validate signoff/cardigan_cpe.toml
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(TEST_RTL)
	$(MAKE) --no-print-directory check-macro-clocks check-macro-clocks-bad check-shift-assertions check-shift-assertions-bad \
	  CHECKS=build/test/checks

test-flow:
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory check-bad

ci: test

# Generated sources, built afresh for sign-off's comparison with the
# committed copies
.PHONY: generated
generated: sources-built
	@mkdir -p build/generated
	python3 model/gen_tables.py build/generated/cpe_tables_pkg.sv

clean-flow:
	rm -rf $(RUN) $(ORFS_WORK) $(EARLY) $(BAD)

# Clock tree, routing and GDS
include flow/backend.mk
include eco/eco.mk
include flow/study.mk
-include flow/docs.mk

# Sign-off: every result rebuilt from this checkout at CPE_PERIOD, the sign-off
# command of both grades in both modes at every corner, then the own checks
# and their damaged inputs. The sign-off command exits 0 when all that fails
# is on the pending list. The two grades run side by side; with
# SIGNOFF_FLAGS=--record, which renews their rows of runs/signoff.csv after a
# change that moves the main figures, they run one after the other, since
# both write that file.
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_SERIAL := $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,0)
.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory gds views generated routed-picture
	@status=0; pids=; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    log=$(RUN)/logs/signoff_$$(basename $$config .toml).log; \
	    signoff run $$config -j $(SIGNOFF_CORES) -D run=$(RUN) -D final=$(FINAL) $(SIGNOFF_FLAGS) > $$log 2>&1 & \
	    if [ $(SIGNOFF_SERIAL) = 1 ]; then wait $$! || status=1; else pids="$$pids $$!"; fi; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for config in $(SIGNOFF_CONFIGS); do tail -n 40 $(RUN)/logs/signoff_$$(basename $$config .toml).log; done; \
	  scripts/own_checks.sh RUN=$(RUN) FINAL=$(FINAL) > $(RUN)/logs/own_checks.log 2>&1 || status=1; \
	  grep '^own' $(RUN)/logs/own_checks.log; \
	  exit $$status
