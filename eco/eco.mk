# Metal-only changes on a final database
#
# The trial flips revision bit 0 alone (make eco-trial). Release 1.2.1's
# change is rebuilt from its own commit. ECO_BASE names the final folder that
# a change starts from and ECO the folder that it writes.

BASE_FINAL := build/cardigan_cpe/final
ECO_BASE ?= $(BASE_FINAL)
ECO_SIGNOFF_FLAGS ?=

# Trial
TRIAL := ECO=build/eco ECO_PATCH=eco/metal_revision_1.patch ECO_EDITS=eco/metal_revision_1_edits.tcl \
  ECO_TOP_LAYER=M3 ECO_SIGNOFF_CONFIG=signoff/cardigan_cpe_eco.toml

ECO ?= build/eco
ECO_PATCH ?= eco/metal_revision_1.patch
ECO_EDITS ?= eco/metal_revision_1_edits.tcl
ECO_TOP_LAYER ?= M3
ECO_SIGNOFF_CONFIG ?= signoff/cardigan_cpe_eco.toml
ECO_SIGNOFF_OUT ?= $(ECO)/signoff
ECO_SCRIPT := eco/metal_change.tcl

ECO_WORK := $(ECO)/work
ECO_STAGE := CPE_RESULTS=$(abspath $(ECO)) CPE_ECO_BASE=$(abspath $(ECO_BASE)) \
  CPE_ECO_WORK=$(abspath $(ECO_WORK)) CPE_ECO_FINAL=$(abspath $(ECO)) \
  CPE_ECO_EDITS=$(abspath $(ECO_EDITS)) CPE_ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(STAGE)
ECO_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL))

.PHONY: eco-trial eco-rtl eco-design eco-synth eco-database eco-timing eco-gds eco-picture eco-signoff eco-ready

eco-trial:
	@$(MAKE) --no-print-directory eco-signoff $(TRIAL)

# Patched RTL, model, vectors and bench
# The frozen rtl/, model/, tb/ and tests/ stay as they are. The patch goes on
# fresh copies, and design.json is rewritten to name the copy's files and to
# point every bench run at the copy's cases.
eco-rtl:
	@rm -rf $(ECO)/rtl $(ECO)/model $(ECO)/tb $(ECO)/tests
	@mkdir -p $(ECO)/tests
	@cp -r rtl model tb $(ECO)/
	@cp -r tests/cases $(ECO)/tests/
	@patch --no-backup-if-mismatch -s -d $(ECO) -p1 < $(ECO_PATCH)

eco-design: eco-rtl
	@sed -e 's|"rtl/|"$(ECO)/rtl/|' -e 's|"tb/|"$(ECO)/tb/|' -e 's|"model/|"$(ECO)/model/|' \
	  -e 's|"tests/cases"|"$(ECO)/tests/cases"|' \
	  -e '/"plusargs"/,/\]/s|"\(+test=[^"]*\)"|"\1 +cases=$(ECO)/tests/cases/"|' design.json > $(ECO)/design.json

# Synthesis of the patched RTL, the netlist that equiv compares with
eco-synth: eco-rtl
	@$(MAKE) --no-print-directory synth RUN=$(ECO)/synth ORFS_WORK=$(ECO)/orfs \
	  VERILOG_FILES="$(abspath $(ECO_RTL))"

# A change on this checkout's own final database rebuilds that first.
ifeq ($(abspath $(ECO_BASE)),$(abspath $(BASE_FINAL)))
eco-database: finish
endif

# The metal change
# The patch step applies the edit file to the base, the route step routes
# the changed nets alone in a scratch session that holds every other wire,
# and the splice step puts their routes into the patched database.
eco-database:
	@CPE_ECO_STEP=patch $(ECO_STAGE) eco_patch $(ECO_WORK)/patched.odb $(ECO_BASE)/final.odb $(ECO_EDITS) $(ECO_SCRIPT) -- \
	  $(OPENROAD) $(ECO_SCRIPT) || { echo "FAIL eco_patch"; exit 1; }
	@grep -h '^eco_patch' $(ECO)/logs/eco_patch.log
	@CPE_ECO_STEP=route $(ECO_STAGE) eco_route $(ECO_WORK)/routed_scratch.def $(ECO_WORK)/patched.def \
	  $(ECO_WORK)/changed_nets.txt $(ECO_SCRIPT) -- \
	  $(OPENROAD) $(ECO_SCRIPT) || { echo "FAIL eco_route"; exit 1; }
	@grep -h '^eco_route' $(ECO)/logs/eco_route.log
	@CPE_ECO_STEP=splice $(ECO_STAGE) eco_splice $(ECO)/final.odb $(ECO_WORK)/patched.odb \
	  $(ECO_WORK)/routed_scratch.def $(ECO_SCRIPT) -- \
	  $(OPENROAD) $(ECO_SCRIPT) || { echo "FAIL eco_splice"; exit 1; }
	@grep -h '^eco_splice' $(ECO)/logs/eco_splice.log

# Parasitics of the changed database, and the slack through every changed
# net at SS, TT and FF in both modes
eco-timing: eco-database
	@CPE_ECO_STEP=spef $(ECO_STAGE) eco_spef $(ECO)/final.spef $(ECO)/final.odb eco/timing.tcl -- \
	  $(OPENROAD) eco/timing.tcl || { echo "FAIL eco_spef"; exit 1; }
	@for corner in SS TT FF; do \
	  CPE_ECO_STEP=timing CPE_ECO_CORNER=$$corner $(ECO_STAGE) eco_timing_$$corner $(ECO)/reports/timing_$$corner.txt \
	    $(ECO)/final.odb $(ECO)/final.spef $(ECO_WORK)/changed_nets.txt flow/cardigan_cpe.sdc eco/timing.tcl -- \
	    $(OPENROAD) eco/timing.tcl || { echo "FAIL eco_timing at $$corner"; exit 1; }; \
	  grep -h '^eco_timing' $(ECO)/logs/eco_timing_$$corner.log; \
	done

eco-gds: eco-timing
	@$(ECO_STAGE) eco_gds $(ECO)/final.gds $(ECO)/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) -- \
	  klayout -b -zz -rd in_def=$(ECO)/final.def -rd out=$(ECO)/final.gds -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/gds.py \
	  || { echo "FAIL eco_gds"; exit 1; }
	@tail -n 1 $(ECO)/logs/eco_gds.log

# Picture of the changed nets and used spares over the routed block
eco-picture: eco-gds
	@$(ECO_STAGE) eco_picture $(ECO)/changed.png $(ECO)/final.odb $(ECO)/final.gds $(ECO_WORK)/changed_nets.txt \
	  eco/changed_picture.tcl eco/changed_picture.py -- \
	  bash -c '$(OPENROAD) eco/changed_picture.tcl && klayout -zz -rd in_gds=$(ECO)/final.gds \
	    -rd boxes=$(ECO)/changed_boxes.tsv -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$(ECO)/changed.png \
	    -r eco/changed_picture.py' || { echo "FAIL eco_picture"; exit 1; }
	@grep -h '^changed' $(ECO)/logs/eco_picture.log

# A change's database as a FINAL folder for the own checks and views, which
# must not rebuild it
eco-ready:
	@for file in final.odb final.def final.v final.spef final.gds; do \
	  [ -s $(FINAL)/$$file ] || { echo "FAIL $(FINAL)/$$file is missing" >&2; exit 1; }; done

# Sign-off of the change against its start
eco-signoff: eco-gds eco-design eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D eco=$(ECO) -D base=$(ECO_BASE) -D run=$(RUN) \
	  --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS)
