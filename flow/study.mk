# Timing study of the 1.2 GHz grade on the release floorplan
#
# The main branch's RTL synthesized at 833 ps, placed on the release
# floorplan with scan, clock gates, OCV and uncertainty, and repaired with
# SLVT open within its cap; then a clock tree on that placement, left without
# post-tree repair. Its own RUN keeps the 1.0 GHz databases apart. make study
# builds it all and reads it: the early sign-off of the 1.2 GHz configuration
# on the placement, skew and port register spread on the tree at SS, TT and
# FF, and the path classes on both.
STUDY ?= build/study
STUDY_RUN := $(STUDY)/run
STUDY_ENV := CPE_PERIOD=833 CPE_VT="L R SL"
STUDY_CTS_REPAIR ?= 0
STUDY_MAKE := $(if $(filter 0,$(STUDY_CTS_REPAIR)),CPE_CTS_REPAIR=0) $(MAKE) --no-print-directory \
  RUN=$(STUDY_RUN) ORFS_WORK=$(STUDY)/orfs EARLY=$(STUDY)/early $(STUDY_ENV)
STUDY_OPENROAD := $(STUDY_ENV) openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: study study-flow study-early study-clocks study-paths study-picture trial
study: study-early study-clocks study-paths study-picture

# A trial round of the speed grade: the same readings on a tree with its
# repair, in a folder of its own (TRIAL)
TRIAL ?= build/trial
trial:
	$(MAKE) --no-print-directory study-early study-clocks study-paths STUDY=$(TRIAL) STUDY_CTS_REPAIR=1

study-flow:
	$(STUDY_MAKE) cts

study-early: study-flow
	signoff run signoff/cardigan_cpe_1g2.toml -j $(NUM_CORES) -D run=$(STUDY_RUN) \
	  --early $(STUDY_RUN)/placed.odb --out $(STUDY)/early > $(STUDY)/early.log 2>&1
	@tail -n 3 $(STUDY)/early.log
	@for stage in placed 7_cts; do \
	  CPE_CHECK_DB=$(STUDY_RUN)/$$stage.odb $(STUDY_OPENROAD) scripts/check_vt.tcl > $(STUDY)/vt_$$stage.log 2>&1 \
	    || { grep FAIL $(STUDY)/vt_$$stage.log; exit 1; }; \
	  echo "$$stage: `grep '^ok' $(STUDY)/vt_$$stage.log`"; \
	done

# Skew by the own check, which fails over 80 ps, so its verdict is printed
# and kept; the port registers at each corner, one corner a session
study-clocks: study-flow
	@CPE_CHECK_DB=$(STUDY_RUN)/7_cts.odb $(STUDY_OPENROAD) scripts/check_skew.tcl > $(STUDY)/skew_ss_ff.log 2>&1 || true
	@CPE_CHECK_DB=$(STUDY_RUN)/7_cts.odb CPE_SKEW_TT=1 $(STUDY_OPENROAD) scripts/check_skew.tcl > $(STUDY)/skew_tt.log 2>&1 || true
	@grep -h -E '^(ok|FAIL) ' $(STUDY)/skew_ss_ff.log $(STUDY)/skew_tt.log
	@grep -q -E '^(ok|FAIL) +(slow|fast) skew' $(STUDY)/skew_ss_ff.log && grep -q -E '^(ok|FAIL) +typical skew' $(STUDY)/skew_tt.log
	@for corner in SS TT FF; do \
	  CPE_STUDY_DB=$(STUDY_RUN)/7_cts.odb CPE_STUDY_CORNER=$$corner $(STUDY_OPENROAD) flow/study_ports.tcl \
	    > $(STUDY)/ports_$$corner.log 2>&1 || { grep FAIL $(STUDY)/ports_$$corner.log; exit 1; }; \
	  grep '^study_ports' $(STUDY)/ports_$$corner.log; \
	done

# Path classes on the placement (ideal clocks) and on the tree
study-paths: study-flow
	@mkdir -p $(STUDY)/reports
	@CPE_RESULTS=$(abspath $(STUDY)/reports) CPE_STUDY_DB=$(STUDY_RUN)/placed.odb CPE_STUDY_CLOCKS=ideal \
	  CPE_STUDY_REPORT=$(STUDY)/reports/paths_placed.txt $(STUDY_OPENROAD) flow/study_paths.tcl > $(STUDY)/paths_placed.log 2>&1 \
	  || { grep FAIL $(STUDY)/paths_placed.log; exit 1; }
	@CPE_RESULTS=$(abspath $(STUDY)/reports) CPE_STUDY_DB=$(STUDY_RUN)/7_cts.odb CPE_STUDY_CLOCKS=propagated \
	  CPE_STUDY_REPORT=$(STUDY)/reports/paths_tree.txt $(STUDY_OPENROAD) flow/study_paths.tcl > $(STUDY)/paths_tree.log 2>&1 \
	  || { grep FAIL $(STUDY)/paths_tree.log; exit 1; }
	@grep -h '^study:' $(STUDY)/paths_placed.log $(STUDY)/paths_tree.log

# The placement picture of the study, committed as doc/speed_grade_placed.png
study-picture: study-flow
	cp $(STUDY_RUN)/reports/placed.png doc/speed_grade_placed.png
