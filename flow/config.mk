export DESIGN_NAME = pdec
export DESIGN_NICKNAME = pdec
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(PROJECT_DIR)/constraints/pdec_func.sdc

# slow corner, with the fast Vt flavours available to the mapper
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# sram macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so adders
# are left to ABC, and the generic ABC pass inside synth is skipped.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# units stay modules so that placed paths can be traced to them
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export SKIP_REPORT_METRICS = 1
