# Timing study of the 1.2 GHz grade on the release floorplan
#
# The main branch's RTL synthesized at 833 ps, placed on the release
# floorplan with scan, clock gates, OCV and uncertainty, and repaired with
# SLVT open within its cap; then a clock tree on that placement, left without
# post-tree repair. Its own RUN keeps the 1.0 GHz databases apart.
STUDY ?= build/study
STUDY_MAKE := CPE_CTS_REPAIR=0 $(MAKE) --no-print-directory RUN=$(STUDY)/run ORFS_WORK=$(STUDY)/orfs \
  EARLY=$(STUDY)/early CPE_PERIOD=833 CPE_VT="L R SL"

.PHONY: study-flow
study-flow:
	$(STUDY_MAKE) cts
