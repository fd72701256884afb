# ORFS configuration for synthesis of cardigan_cpe

CPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = cardigan_cpe
export DESIGN_NICKNAME = cardigan_cpe
export PLATFORM        = asap7

# Sources
# Packages come first, the table package ahead of them all.
export SYNTH_HDL_FRONTEND = slang
CPE_PACKAGES := $(CPE_ROOT)/rtl/cpe_tables_pkg.sv \
                $(filter-out %/cpe_tables_pkg.sv,$(sort $(wildcard $(CPE_ROOT)/rtl/*_pkg.sv)))
export VERILOG_FILES ?= $(CPE_PACKAGES) \
                        $(filter-out $(CPE_PACKAGES),$(sort $(wildcard $(CPE_ROOT)/rtl/*.sv)))
export CPE_FLOW_DIR   = $(CPE_ROOT)/flow
export SDC_FILE       = $(CPE_ROOT)/flow/cardigan_cpe_flow.sdc
# The speed grade's period in ps, from the Makefile (CPE_PERIOD, 1000 or 833)
export ABC_CLOCK_PERIOD_IN_PS = $(or $(CPE_PERIOD),1000)

# SRAM views
# Both macros have a typical view only, which the SDC derates by 10%.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Mapping
# Slow corner, LVT first so that flops and clock buffers are LVT. RVT is
# needed for the ICGx1 cell that the clock gate wrapper instantiates.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains, and the generic
# ABC pass inside synth only costs time before the Liberty mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# Register arrays mapped word by word and every register kept as the RTL
# names it (flow/synth_canonicalize.tcl), so that the netlist compares with
# the RTL register by register.
export SYNTH_CANONICALIZE_TCL = $(CPE_ROOT)/flow/synth_canonicalize.tcl

# Every module keeps its boundary, so that the per-lane copies of registers
# fed from the spine are not merged across the die and cells keep their
# unit's name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DONT_USE_CELLS, with DFFHQx4 added, is given on make's command line by the
# top-level Makefile, because the platform's config overwrites any value set
# here.
