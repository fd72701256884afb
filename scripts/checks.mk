# Own checks on the final database and the RTL, each with a damaged input that it must fail

CHECKS ?= $(FINAL_RESULTS)/checks
CHECK_TIMEOUT ?= 3600
FINAL_DB = $(FINAL)/final.odb
SCAN_DB = $(RUN)/4_scan.odb
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) $(OPENROAD)
CHECK_SIM = CPE_CHECK_TIMEOUT=$(CHECK_TIMEOUT)

# Metal revision that the ties must give: 0 on the base, 1 after the first change
METAL_REVISION ?= 0
SPARE_CHECK = CPE_METAL_REVISION=$(METAL_REVISION) $(CHECK_OPENROAD) scripts/check_spares.tcl

.PHONY: checks checks-bad check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad \
  check-gating check-gating-bad check-vt check-vt-bad check-util check-util-bad check-final check-routed-bad \
  check-macro-clocks check-macro-clocks-bad check-spares check-spares-bad check-shift-assertions check-shift-assertions-bad

# A check passes only with a zero exit and its own pass line.
# $(1) check name, $(2) command
define own_check
	@mkdir -p $(CHECKS)
	@status=0; $(2) > $(CHECKS)/$(1).log 2>&1 || status=$$?; \
	  grep -E '^(ok|FAIL|$(1))' $(CHECKS)/$(1).log || true; \
	  if [ $$status -ne 0 ] || ! grep -qx '$(1): pass' $(CHECKS)/$(1).log; then \
	    echo "$(1): did not pass, see $(CHECKS)/$(1).log" >&2; exit 1; fi
endef

# The same check on a damaged copy must fail, and on the damage itself.
# $(1) check name, $(2) command, $(3) pattern of the expected finding
define own_check_bad
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1)_bad.log 2>&1; then \
	  echo "$(1) passed on the damaged input, see $(CHECKS)/$(1)_bad.log" >&2; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/$(1)_bad.log || true
	@grep -qE '$(3)' $(CHECKS)/$(1)_bad.log || { \
	  echo "$(1) failed, but not on the damage, see $(CHECKS)/$(1)_bad.log" >&2; exit 1; }
	@echo "$@: the damaged input fails as it should"
endef

# Writes $(CHECKS)/bad/$(1).odb from $(2) with the fault $(1)
define damage
	@mkdir -p $(CHECKS)/bad
	@CPE_DAMAGE=$(1) CPE_DAMAGE_FROM=$(2) CPE_DAMAGE_TO=$(abspath $(CHECKS))/bad/$(1).odb \
	  $(OPENROAD) scripts/damage_checks.tcl > $(CHECKS)/bad/$(1).log 2>&1
	@grep -h '^damage:' $(CHECKS)/bad/$(1).log
endef

# Scan shift through every chain
check-scan-shift: $(FINAL_TARGET)
	$(call own_check,check_scan_shift,$(CHECK_SIM) CPE_CHECK_DB=$(FINAL_DB) CPE_CHECK_WORK=$(CHECKS)/scan_shift scripts/check_scan_shift.sh)

check-scan-shift-bad: $(FINAL_TARGET)
	$(call damage,scan,$(FINAL_DB))
	$(call own_check_bad,check_scan_shift,$(CHECK_SIM) CPE_CHECK_DB=$(CHECKS)/bad/scan.odb CPE_CHECK_WORK=$(CHECKS)/scan_shift_bad scripts/check_scan_shift.sh,^FAIL scan_out\[2\])

# No unknown control output after reset
check-reset-x: $(FINAL_TARGET)
	$(call own_check,check_reset_x,$(CHECK_SIM) CPE_CHECK_DB=$(FINAL_DB) CPE_CHECK_WORK=$(CHECKS)/reset_x scripts/check_reset_x.sh)

check-reset-x-bad: $(FINAL_TARGET)
	$(call damage,reset,$(FINAL_DB))
	$(call own_check_bad,check_reset_x,$(CHECK_SIM) CPE_CHECK_DB=$(CHECKS)/bad/reset.odb CPE_CHECK_WORK=$(CHECKS)/reset_x_bad scripts/check_reset_x.sh,^FAIL m_axis_tvalid unknown)

# Clock-gated flop share
check-gating: $(FINAL_TARGET)
	$(call own_check,check_gating,CPE_CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/check_gating.tcl)

check-gating-bad: $(FINAL_TARGET)
	$(call damage,gating,$(FINAL_DB))
	$(call own_check_bad,check_gating,CPE_CHECK_DB=$(CHECKS)/bad/gating.odb $(CHECK_OPENROAD) scripts/check_gating.tcl,^FAIL [0-9]+ of [0-9]+ flops)

# SLVT share
check-vt: $(FINAL_TARGET)
	$(call own_check,check_vt,CPE_CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/check_vt.tcl)

check-vt-bad: $(FINAL_TARGET)
	$(call damage,vt,$(FINAL_DB))
	$(call own_check_bad,check_vt,CPE_CHECK_DB=$(CHECKS)/bad/vt.odb $(CHECK_OPENROAD) scripts/check_vt.tcl,^FAIL SLVT)
	$(call damage,forbidden,$(FINAL_DB))
	$(call own_check_bad,check_vt,CPE_CHECK_DB=$(CHECKS)/bad/forbidden.odb $(CHECK_OPENROAD) scripts/check_vt.tcl,^FAIL forbidden cell NAND2xp33_ASAP7_75t_SL)
	@grep -q '^FAIL forbidden cell SDFHx4_ASAP7_75t_SL' $(CHECKS)/check_vt_bad.log

# Starting utilization and outline, final utilization
check-util: $(FINAL_TARGET)
	$(call own_check,check_util,CPE_SCAN_DB=$(SCAN_DB) CPE_CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/check_util.tcl)

check-util-bad: $(FINAL_TARGET)
	$(call damage,die,$(SCAN_DB))
	$(call own_check_bad,check_util,CPE_SCAN_DB=$(CHECKS)/bad/die.odb CPE_CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/check_util.tcl,^FAIL outline)

# Floorplan and scan targets on the routed design
check-final: $(FINAL_TARGET)
	$(call own_check,check_floorplan,CPE_CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

# Reserved M7 tracks with a wire on one of them
check-routed-bad: $(FINAL_TARGET)
	$(call damage,m7,$(FINAL_DB))
	$(call own_check_bad,check_m7_tracks,CPE_CHECK_DB=$(CHECKS)/bad/m7.odb $(CHECK_OPENROAD) scripts/check_m7_tracks.tcl,^FAIL reserved M7 tracks carry 1 signal)

# Spare cells against the plan's kit and the floorplan's sites, with the
# spares that a change uses named apart
check-spares: $(FINAL_TARGET)
	$(call own_check,check_spares,CPE_CHECK_DB=$(FINAL_DB) $(SPARE_CHECK))

# The damage removes the last group, so its site must be found empty.
check-spares-bad: $(FINAL_TARGET)
	$(call damage,spares,$(FINAL_DB))
	$(call own_check_bad,check_spares,CPE_CHECK_DB=$(CHECKS)/bad/spares.odb $(SPARE_CHECK),^FAIL spare_g[0-9]+_nand2x1_[0-9]+/A is not on a tie cell)
	@grep -qE '^FAIL 47 spare groups, the plan gives 48' $(CHECKS)/check_spares_bad.log || { \
	  echo "check_spares did not count the removed group, see $(CHECKS)/check_spares_bad.log" >&2; exit 1; }
	@grep -qE '^FAIL site 47 at \([0-9.]+, [0-9.]+\) has no group' $(CHECKS)/check_spares_bad.log || { \
	  echo "check_spares did not find the removed group's site empty, see $(CHECKS)/check_spares_bad.log" >&2; exit 1; }

# SRAM clock pins pulse only at accesses, on the RTL in the workload bench
check-macro-clocks:
	$(call own_check,check_macro_clocks,$(CHECK_SIM) CPE_CHECK_WORK=$(CHECKS)/macro_clocks scripts/check_macro_clocks.sh)

check-macro-clocks-bad:
	@mkdir -p $(CHECKS)/bad
	@scripts/damage_macro_clocks.sh $(CHECKS)/bad/macro_clocks_rtl
	$(call own_check_bad,check_macro_clocks,$(CHECK_SIM) CPE_MACRO_RTL=$(CHECKS)/bad/macro_clocks_rtl CPE_CHECK_WORK=$(CHECKS)/macro_clocks_bad scripts/check_macro_clocks.sh,^FAIL workload: idle edges at 8 of 10 macro clock pins)

# RTL assertions through scan shift, at both lane counts
SHIFT_TIMEOUT ?= 600
check-shift-assertions:
	$(call own_check,check_shift_assertions,CPE_CHECK_TIMEOUT=$(SHIFT_TIMEOUT) CPE_CHECK_JOBS=$(NUM_CORES) CPE_CHECK_WORK=$(CHECKS)/shift_assertions scripts/check_shift_assertions.sh)

# With the guard undone, a shift edge must trip an assertion.
check-shift-assertions-bad:
	@mkdir -p $(CHECKS)/bad
	@scripts/damage_shift_assertions.sh $(CHECKS)/bad/shift_assertions_rtl
	$(call own_check_bad,check_shift_assertions,CPE_CHECK_TIMEOUT=$(SHIFT_TIMEOUT) CPE_CHECK_JOBS=$(NUM_CORES) CPE_SHIFT_LANES=4 CPE_SHIFT_RTL=$(CHECKS)/bad/shift_assertions_rtl CPE_CHECK_WORK=$(CHECKS)/shift_assertions_bad scripts/check_shift_assertions.sh,^FAIL LANES=4 .*: shift: .*Assertion failed in )

checks: check-scan-shift check-reset-x check-gating check-vt check-util check-final check-routed skew check-macro-clocks check-spares

checks-bad: check-scan-shift-bad check-reset-x-bad check-gating-bad check-vt-bad check-util-bad check-routed-bad check-skew-bad check-bad check-macro-clocks-bad check-spares-bad
