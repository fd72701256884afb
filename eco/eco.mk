# Trial metal-only change: metal revision bit 0 flipped on a final database
#
# ECO_BASE is the final folder that the change starts from and ECO the
# folder it writes, for example
#   make eco-trial ECO_BASE=/work/rel12/build/cardigan_cpe/final ECO=build/eco_rel12

ECO_BASE ?= $(FINAL)
ECO ?= build/eco
ECO_PATCH ?= eco/metal_revision_1.patch
ECO_BIT ?= 0
ECO_TOP_LAYER ?= M3
ECO_SIGNOFF_CONFIG ?= signoff/cardigan_cpe_eco.toml
ECO_SIGNOFF_OUT ?= $(ECO)/signoff
ECO_SIGNOFF_FLAGS ?=

ECO_WORK := $(ECO)/work
ECO_STAGE := CPE_RESULTS=$(abspath $(ECO)) CPE_ECO_BASE=$(abspath $(ECO_BASE)) \
  CPE_ECO_WORK=$(abspath $(ECO_WORK)) CPE_ECO_FINAL=$(abspath $(ECO)) \
  CPE_ECO_BIT=$(ECO_BIT) CPE_ECO_TOP_LAYER=$(ECO_TOP_LAYER) $(STAGE)
ECO_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL))

.PHONY: eco-trial eco-rtl eco-design eco-synth eco-database eco-gds eco-signoff

# Patched RTL, model and vectors
# The frozen rtl/, model/ and tests/ stay as they are. The patch goes on
# fresh copies, and design.json is rewritten to name the copy's files and to
# point every bench run at the copy's cases.
eco-rtl:
	@rm -rf $(ECO)/rtl $(ECO)/model $(ECO)/tests
	@mkdir -p $(ECO)/tests
	@cp -r rtl model $(ECO)/
	@cp -r tests/cases $(ECO)/tests/
	@patch --no-backup-if-mismatch -s -d $(ECO) -p1 < $(ECO_PATCH)

eco-design: eco-rtl
	@sed -e 's|"rtl/|"$(ECO)/rtl/|' -e 's|"tests/cases"|"$(ECO)/tests/cases"|' \
	  -e '/"plusargs"/,/\]/s|"\(+test=[^"]*\)"|"\1 +cases=$(ECO)/tests/cases/"|' design.json > $(ECO)/design.json

# Synthesis of the patched RTL, the netlist that equiv compares with
eco-synth: eco-rtl
	@$(MAKE) --no-print-directory synth RUN=$(ECO)/synth ORFS_WORK=$(ECO)/orfs \
	  VERILOG_FILES="$(abspath $(ECO_RTL))"

# A change on this checkout's own final database rebuilds that first.
ifeq ($(abspath $(ECO_BASE)),$(abspath $(FINAL)))
eco-database: finish
endif

# The metal change
# The patch step moves the bit's load onto the spare tie, the route step
# routes that net alone in a scratch session that holds every other wire,
# and the splice step puts the new route into the patched database.
eco-database:
	@CPE_ECO_STEP=patch $(ECO_STAGE) eco_patch $(ECO_WORK)/patched.odb $(ECO_BASE)/final.odb eco/metal_revision.tcl -- \
	  $(OPENROAD) eco/metal_revision.tcl || { echo "FAIL eco_patch"; exit 1; }
	@grep -h '^eco_patch' $(ECO)/logs/eco_patch.log
	@CPE_ECO_STEP=route $(ECO_STAGE) eco_route $(ECO_WORK)/routed_scratch.def $(ECO_WORK)/patched.def \
	  $(ECO_WORK)/changed_nets.txt eco/metal_revision.tcl -- \
	  $(OPENROAD) eco/metal_revision.tcl || { echo "FAIL eco_route"; exit 1; }
	@grep -h '^eco_route' $(ECO)/logs/eco_route.log
	@CPE_ECO_STEP=splice $(ECO_STAGE) eco_splice $(ECO)/final.odb $(ECO_WORK)/patched.odb \
	  $(ECO_WORK)/routed_scratch.def eco/metal_revision.tcl -- \
	  $(OPENROAD) eco/metal_revision.tcl || { echo "FAIL eco_splice"; exit 1; }
	@grep -h '^eco_splice' $(ECO)/logs/eco_splice.log

eco-gds: eco-database
	@$(ECO_STAGE) eco_gds $(ECO)/final.gds $(ECO)/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) -- \
	  klayout -b -zz -rd in_def=$(ECO)/final.def -rd out=$(ECO)/final.gds -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/gds.py \
	  || { echo "FAIL eco_gds"; exit 1; }
	@tail -n 1 $(ECO)/logs/eco_gds.log

# Sign-off of the change against its start
eco-signoff: eco-gds eco-design eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D eco=$(ECO) -D base=$(ECO_BASE) \
	  --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS)

eco-trial: eco-signoff
