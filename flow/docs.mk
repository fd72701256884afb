# Pin table of the integration notes

PINS_COMMITTED ?= doc/pins.rst
PINS_REGENERATED = $(CHECKS)/pins.rst
PINS_DAMAGED = $(CHECKS)/pins_damaged.rst

.PHONY: pins pins-check pins-check-bad

pins: $(FINAL_TARGET)
	CPE_CHECK_DB=$(FINAL)/final.odb $(OPENROAD) scripts/pin_table.tcl

# The committed table against one written afresh from the final database.
# A metal-only change must leave it as it is.
pins-check: $(FINAL_TARGET)
	@mkdir -p $(CHECKS)
	@CPE_CHECK_DB=$(FINAL)/final.odb CPE_PIN_TABLE=$(PINS_REGENERATED) \
	  $(OPENROAD) scripts/pin_table.tcl > $(CHECKS)/pin_table.log 2>&1 || { \
	  grep -h '^pin_table:' $(CHECKS)/pin_table.log; \
	  echo "pins-check: no table written, see $(CHECKS)/pin_table.log" >&2; exit 1; }
	@diff -u $(PINS_COMMITTED) $(PINS_REGENERATED) || { \
	  echo "pins-check: $(PINS_COMMITTED) differs from the final database, run make pins" >&2; exit 1; }
	@echo "pins-check: $(PINS_COMMITTED) matches the final database"

# The first pin's y moved by one M4 pitch must fail, and on that pin
pins-check-bad: $(FINAL_TARGET)
	@mkdir -p $(CHECKS)
	@awk '!moved && /^``/ { y = $$NF; $$0 = substr($$0, 1, length($$0) - length(y)) sprintf("%.3f", y + 0.048); moved = 1 } \
	  { print }' doc/pins.rst > $(PINS_DAMAGED)
	@! cmp -s doc/pins.rst $(PINS_DAMAGED) || { echo "pins-check-bad: no position was changed" >&2; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pins-check PINS_COMMITTED=$(PINS_DAMAGED) \
	  > $(CHECKS)/pins_bad.log 2>&1; then \
	  echo "pins-check-bad: the damaged table passed, see $(CHECKS)/pins_bad.log" >&2; exit 1; fi
	@grep -E '^[-+]``|^pins-check' $(CHECKS)/pins_bad.log
	@moved=$$(awk '/^``/ { print $$1; exit }' $(PINS_DAMAGED)); \
	  grep -qF -- "-$$moved " $(CHECKS)/pins_bad.log || { \
	  echo "pins-check-bad: pins-check failed, but not on $$moved" >&2; exit 1; }
	@echo "pins-check-bad: the damaged table fails as it should"

# Cell tables of the plan, from the synthesis statistics

CELLS_COMMITTED ?= doc/cells.rst
CELLS_REGENERATED = $(CHECKS)/cells.rst
CELLS_DAMAGED = $(CHECKS)/cells_damaged
SYNTH_STAT = $(RUN)/1_synth_stat.txt

.PHONY: cells cells-check cells-check-bad

cells: synth
	python3 scripts/unit_cells.py $(SYNTH_STAT) $(CELLS_COMMITTED)

# The committed tables against tables written afresh from the report. A
# metal change keeps the synthesized netlist of its base, so the tables hold
# for it too and the check reads the base's report.
cells-check: synth
	@mkdir -p $(CHECKS)
	@python3 scripts/unit_cells.py $(SYNTH_STAT) $(CELLS_REGENERATED)
	@diff -u $(CELLS_COMMITTED) $(CELLS_REGENERATED) || { \
	  echo "cells-check: $(CELLS_COMMITTED) differs from the synthesis statistics, run make cells" >&2; exit 1; }
	@echo "cells-check: $(CELLS_COMMITTED) matches the synthesis statistics"

# Three damaged reports must fail, each on its own damage: the report cut in
# half, the tap selector's section dropped, and the reduction renamed out of
# every unit
cells-check-bad: synth
	@mkdir -p $(CELLS_DAMAGED)
	@head -n $$(( $$(wc -l < $(SYNTH_STAT)) / 2 )) $(SYNTH_STAT) > $(CELLS_DAMAGED)/truncated.txt
	@awk '/^=== / { skip = /cpe_tap_select\$$/ } !skip' $(SYNTH_STAT) > $(CELLS_DAMAGED)/dropped.txt
	@sed 's/cardigan_cpe\.u_reduce\b/cardigan_cpe.u_reducer/g' $(SYNTH_STAT) > $(CELLS_DAMAGED)/unplaced.txt
	@for damage in 'truncated:no cells total|cells by type|no design hierarchy' 'dropped:but the report.s top total is' \
	    'unplaced:belongs to no unit'; do \
	  name=$${damage%%:*}; expected=$${damage#*:}; \
	  ! cmp -s $(SYNTH_STAT) $(CELLS_DAMAGED)/$$name.txt || { echo "cells-check-bad: the $$name report is not damaged" >&2; exit 1; }; \
	  if python3 scripts/unit_cells.py $(CELLS_DAMAGED)/$$name.txt $(CELLS_DAMAGED)/$$name.rst 2> $(CELLS_DAMAGED)/$$name.log; then \
	    echo "cells-check-bad: the $$name report passed" >&2; exit 1; fi; \
	  echo "$$name: $$(cat $(CELLS_DAMAGED)/$$name.log)"; \
	  grep -qE "$$expected" $(CELLS_DAMAGED)/$$name.log || { \
	    echo "cells-check-bad: the $$name report failed, but not on its damage" >&2; exit 1; }; \
	done
	@echo "cells-check-bad: every damaged report fails as it should"

# Spare groups and revision ties of the integration notes

.PHONY: spares-table
spares-table: $(FINAL_TARGET)
	CPE_CHECK_DB=$(FINAL)/final.odb CPE_SPARE_TABLE=$(abspath doc/spares.rst) $(OPENROAD) scripts/spare_table.tcl
