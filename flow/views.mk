# Hand-off views of the final database

VIEWS := $(FINAL)/views
VIEW_CORNERS := SS FF TT
VIEW_SCRIPTS := flow/cardigan_cpe.sdc flow/stage.sh
VIEW_STAGE = CPE_RESULTS=$(abspath $(FINAL_RESULTS)) CPE_FINAL=$(abspath $(FINAL)) $(STAGE)
VIEWS_BAD = $(CHECKS)/views_bad
CHECK_VIEWS = CPE_CHECK_DB=$(FINAL)/final.odb $(OPENROAD) scripts/check_views.tcl

.PHONY: views check-views-bad

views: $(VIEWS_TARGET)
	@$(VIEW_STAGE) views $(VIEWS)/cardigan_cpe.lef $(FINAL)/final.odb $(FINAL)/final.spef $(FINAL)/final.gds \
	  flow/views.tcl $(VIEW_SCRIPTS) -- $(OPENROAD) flow/views.tcl
	@grep -h '^views:' $(FINAL_RESULTS)/logs/views.log
	@for corner in $(VIEW_CORNERS); do \
	  CPE_VIEW_CORNER=$$corner $(VIEW_STAGE) timing_model_$$corner $(VIEWS)/cardigan_cpe_$$corner.lib \
	    $(FINAL)/final.odb $(FINAL)/final.spef flow/timing_model.tcl $(VIEW_SCRIPTS) -- $(OPENROAD) flow/timing_model.tcl; \
	  grep -h '^timing_model:' $(FINAL_RESULTS)/logs/timing_model_$$corner.log; \
	done
	@CPE_VIEWS=$(VIEWS) $(CHECK_VIEWS) | grep -E '^(ok|FAIL|check_views)'

# A copy with a pin, the clock flag and a port gone, a reserved band covered,
# a tap cell in the netlist, an empty model and no SPEF must fail on each.
check-views-bad: views
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(CHECKS)
	@tclsh scripts/damage_views.tcl $(VIEWS) $(VIEWS_BAD)
	@if CPE_VIEWS=$(VIEWS_BAD) $(CHECK_VIEWS) > $(CHECKS)/check_views_bad.log 2>&1; then \
	  echo "check-views-bad: the damaged views passed" >&2; exit 1; fi
	@grep -q '^FAIL cardigan_cpe_nominal.spef is missing' $(CHECKS)/check_views_bad.log
	@grep -q '^FAIL cardigan_cpe_TT.lib is empty' $(CHECKS)/check_views_bad.log
	@grep -q '^FAIL LEF pins differ .*only in database: s_axis_tvalid' $(CHECKS)/check_views_bad.log
	@grep -q '^FAIL LEF covers 32 of [0-9]* reserved M7 tracks' $(CHECKS)/check_views_bad.log
	@grep -q '^FAIL cardigan_cpe_SS.lib clock pins are {}' $(CHECKS)/check_views_bad.log
	@grep -q '^FAIL cardigan_cpe.v ports differ .*only in netlist: .*scan_enable' $(CHECKS)/check_views_bad.log
	@grep -q '^FAIL cardigan_cpe_pg.v has 1 physical-only cells' $(CHECKS)/check_views_bad.log
	@grep '^FAIL' $(CHECKS)/check_views_bad.log
	@echo "check-views-bad: the damaged views fail as they should"
