# Clock tree to GDS, on the placed database

ROUTE_CORES := 12
ROUTE_OPENROAD := openroad -exit -no_init -threads $(ROUTE_CORES)
FINAL ?= build/cardigan_cpe/final
BACKEND_SCRIPTS := flow/vt_cap.tcl flow/reroute.tcl flow/cardigan_cpe.sdc flow/cardigan_cpe_flow.sdc flow/stage.sh

# The fakeram and fakeregfile views have no layout.
GDS_ALLOW_EMPTY := fake.*
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(CPE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
KIT_GDS := $(foreach vt,$(CPE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts global_route route eco finish gds skew check-skew-bad check-routed

cts: place
	@$(STAGE) cts $(RUN)/7_cts.odb $(RUN)/placed.odb flow/cts.tcl $(BACKEND_SCRIPTS) -- \
	  $(OPENROAD) flow/cts.tcl
	@grep -h '^7_cts:' $(RUN)/logs/cts.log

# Detailed routing starts only from a global route without overflow and
# within 50 ps of setup closure, and route.tcl stops the flow otherwise.
global_route: cts
	@CPE_ROUTE_STEP=global $(STAGE) global_route $(RUN)/8_global_route.odb $(RUN)/7_cts.odb flow/route.tcl $(BACKEND_SCRIPTS) -- \
	  $(ROUTE_OPENROAD) flow/route.tcl
	@grep -h '^8_global_route' $(RUN)/logs/global_route.log

route: global_route
	@CPE_ROUTE_STEP=detail $(STAGE) detail_route $(RUN)/9_route.odb $(RUN)/8_global_route.odb flow/route.tcl $(BACKEND_SCRIPTS) -- \
	  $(ROUTE_OPENROAD) flow/route.tcl
	@grep -h '^9_route' $(RUN)/logs/detail_route.log

# Repair on extracted parasitics and incremental routing of the changed nets
eco: route
	@$(STAGE) eco $(RUN)/10_eco.odb $(RUN)/9_route.odb flow/eco.tcl $(BACKEND_SCRIPTS) -- \
	  $(ROUTE_OPENROAD) flow/eco.tcl
	@grep -h '^10_eco' $(RUN)/logs/eco.log

finish: eco
	@CPE_FINAL=$(abspath $(FINAL)) $(STAGE) finish $(FINAL)/final.odb $(RUN)/10_eco.odb flow/finish.tcl $(BACKEND_SCRIPTS) -- \
	  $(OPENROAD) flow/finish.tcl
	@grep -h '^final' $(RUN)/logs/finish.log

gds: finish
	@$(STAGE) gds $(FINAL)/final.gds $(FINAL)/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) -- \
	  klayout -b -zz -rd in_def=$(FINAL)/final.def -rd out=$(FINAL)/final.gds -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/gds.py
	@tail -n 1 $(RUN)/logs/gds.log

# Picture of the routed layout, M2 to M7, for the README
.PHONY: routed-picture
routed-picture: gds
	@$(STAGE) routed_picture $(FINAL)/routed.png $(FINAL)/final.gds flow/routed_picture.py -- \
	  klayout -zz -rd in_gds=$(FINAL)/final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd image=$(FINAL)/routed.png -r flow/routed_picture.py

# Database under the own checks and the views
# FINAL_TARGET writes $(FINAL)/final.odb and VIEWS_TARGET its GDS. A metal
# change names its own final folder and a target that only checks for its
# files, so that no check rebuilds the base or writes into its run.
FINAL_TARGET ?= finish
VIEWS_TARGET ?= $(if $(filter finish,$(FINAL_TARGET)),gds,$(FINAL_TARGET))
FINAL_RESULTS ?= $(if $(filter finish,$(FINAL_TARGET)),$(RUN),$(FINAL))

# Skew over every clock sink, SRAM clock pins included
SKEW_CHECK = CPE_CHECK_DB=$(FINAL)/final.odb CPE_CHECK_SPEF=$(FINAL)/final.spef $(OPENROAD) scripts/check_skew.tcl

skew: $(FINAL_TARGET)
	@$(SKEW_CHECK) | grep -E '^(ok|FAIL|check_skew)'
	@CPE_SKEW_TT=1 $(SKEW_CHECK) | grep -E '^(ok|FAIL|check_skew)'

# The same check with a limit that the tree can't meet must fail.
check-skew-bad: $(FINAL_TARGET)
	@mkdir -p $(CHECKS)
	@if CPE_SKEW_LIMIT_PS=5 $(SKEW_CHECK) > $(CHECKS)/check_skew_bad.log 2>&1; then \
	  echo "check-skew-bad: a 5 ps limit passed" >&2; exit 1; fi
	@grep '^FAIL' $(CHECKS)/check_skew_bad.log
	@grep -qE '^FAIL slow skew .* limit 5 ps' $(CHECKS)/check_skew_bad.log || { \
	  echo "check-skew-bad: failed, but not on the limit, see $(CHECKS)/check_skew_bad.log" >&2; exit 1; }
	@echo "check-skew-bad: the tight limit fails as it should"

# Reserved M7 tracks on the routed design
check-routed: $(FINAL_TARGET)
	@CPE_CHECK_DB=$(FINAL)/final.odb $(OPENROAD) scripts/check_m7_tracks.tcl | grep -E '^(ok|FAIL|check_m7_tracks)'

# Supply feed points for sign-off's IR analysis, from the power grid stage.
# power-sources writes the committed file; sources-built writes a fresh copy
# that sign-off's rebuilt check compares with it.
SOURCES := signoff/cardigan_cpe.sources.toml
.PHONY: power-sources sources-built
power-sources: pdn
	@CPE_SOURCES=$(abspath $(SOURCES)) $(OPENROAD) flow/power_sources.tcl | grep '^power_sources'

sources-built: pdn
	@mkdir -p $(RUN)/reports
	@CPE_SOURCES=$(abspath $(RUN))/reports/sources.toml $(OPENROAD) flow/power_sources.tcl | grep '^power_sources'

# Hand-off views
include flow/views.mk

# Own checks on the final database
include scripts/checks.mk
