# Technology set-up: a run-time copy of the ASAP7 platform without the withdrawn
# fakeram_256x64, and the Liberty and LEF lists that synthesis and the layout read.

KIT_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY    := build/platform/asap7
WITHDRAWN_MACRO  := fakeram_256x64

# The first threshold gives the flops and the clock buffers.
FLOW_VT := LVT RVT
VT_TAGS := $(patsubst %VT,%,$(FLOW_VT))

KIT_LIB_DIR := $(PLATFORM_COPY)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_COPY)/lef

corner_libs = $(foreach tag,$(VT_TAGS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(tag)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(tag)VT_$(1)_nldm_220123.lib)

# Macros of each level
POOL_MACROS := fakeram7_128x64 fakeram7_256x32
TOP_MACROS  := fakeram7_256x34 fakeregfile_128x64

# The fakeram views are typical-only, so the same file serves every corner.
macro_libs = $(foreach macro,$(1),$(KIT_LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(KIT_LEF_DIR)/$(macro).lef)

TECH_LEF_FILE := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF_FILES := $(foreach tag,$(VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

SLOW_CELL_LIBS := $(call corner_libs,SS)
FAST_CELL_LIBS := $(call corner_libs,FF)
TYP_CELL_LIBS  := $(call corner_libs,TT)

PLATFORM_STAMP := $(PLATFORM_COPY)/.copied

$(PLATFORM_STAMP): $(KIT_PLATFORM_DIR)/config.mk flow/platform.mk
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(PLATFORM_COPY)
	rsync -a --exclude '$(WITHDRAWN_MACRO).*' $(KIT_PLATFORM_DIR)/ $(PLATFORM_COPY)/
	! find $(PLATFORM_COPY) -name '$(WITHDRAWN_MACRO)*' | grep .
	touch $@
