# Linden-SJU implementation flow: synthesis through placement for the lane and the top

include flow/config.mk

LANE := build/sju_lane
TOP  := build/sju

OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit

LANE_SOURCES ?= $(PKG_FILES) $(COMMON_FILES) $(LANE_FILES)
# The lane is a black box here, but its RTL is read whole for its ports.
TOP_SOURCES  ?= $(PKG_FILES) $(COMMON_FILES) $(TOP_FILES) $(LANE_FILES)
LANE_SDC ?= constraints/sju_lane_func.sdc
TOP_SDC  ?= constraints/sju_func.sdc
# The mode files source their level's common file.
LANE_SDC_FILES := $(LANE_SDC) $(wildcard constraints/sju_lane_common.sdc)
TOP_SDC_FILES  := $(TOP_SDC) $(wildcard constraints/sju_common.sdc)

LANE_VIEWS := $(LANE)/sju_lane.lef $(foreach c,SS TT FF,$(LANE)/sju_lane_$(c).lib)

.DELETE_ON_ERROR:
.PHONY: all lane top clean
.PHONY: synth-lane floorplan-lane pdn-lane scan-lane place-lane abstract-lane
.PHONY: synth-top floorplan-top pdn-top scan-top place-top image

all: abstract-lane place-top image

lane: abstract-lane
top: place-top

synth-lane:     $(LANE)/1_synth.v
floorplan-lane: $(LANE)/2_floorplan.odb
pdn-lane:       $(LANE)/3_pdn.odb
scan-lane:      $(LANE)/4_scan.odb
place-lane:     $(LANE)/5_place.odb
abstract-lane:  $(LANE_VIEWS)

synth-top:      $(TOP)/1_synth.v
floorplan-top:  $(TOP)/2_floorplan.odb
pdn-top:        $(TOP)/3_pdn.odb
scan-top:       $(TOP)/4_scan.odb
place-top:      $(TOP)/5_place.odb
image:          build/sju_placed.png

# run LOG,COMMAND: a stage's output goes to its log, and a failure shows the log's end
define run
	@mkdir -p $(dir $(1))
	@echo "[$$(date +%T)] $(notdir $(1))"
	@start=$$(date +%s); ( $(2) ) > $(1) 2>&1 || { tail -40 $(1); exit 1; }; \
	  echo "$(basename $(notdir $(1))) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(1))runtime.txt
endef

# Lane

$(LANE)/1_synth.v: $(LANE_SOURCES) $(wildcard flow/yosys/*) flow/config.mk
	$(call run,$(LANE)/logs/1_synth.log, \
	  LEVEL_DIR=$(LANE) SYNTH_TOP=sju_lane SYNTH_FILES="$(LANE_SOURCES)" SYNTH_BLACKBOXES="" \
	  LIB_FILES="$(LIB_FILES_SS)" yosys -c flow/yosys/synth.tcl)

$(LANE)/2_floorplan.odb: $(LANE)/1_synth.v flow/floorplan.tcl flow/floorplan_lane.py flow/floorplan_finish.tcl
	$(call run,$(LANE)/logs/2_floorplan.log, \
	  LEVEL=sju_lane LEVEL_DIR=$(LANE) $(OPENROAD) flow/floorplan.tcl && \
	  LEVEL_DIR=$(LANE) $(OPENROAD_PYTHON) flow/floorplan_lane.py && \
	  LEVEL=sju_lane LEVEL_DIR=$(LANE) $(OPENROAD) flow/floorplan_finish.tcl)

$(LANE)/3_pdn.odb: $(LANE)/2_floorplan.odb flow/pdn_lane.tcl
	$(call run,$(LANE)/logs/3_pdn.log, \
	  LEVEL_DIR=$(LANE) $(OPENROAD) flow/pdn_lane.tcl)

$(LANE)/4_scan.odb: $(LANE)/3_pdn.odb flow/scan_replace.py
	$(call run,$(LANE)/logs/4_scan.log, \
	  LEVEL_DIR=$(LANE) SCAN_ENABLE=scan_en $(OPENROAD_PYTHON) flow/scan_replace.py)

$(LANE)/5_place.odb: $(LANE)/4_scan.odb flow/place.tcl flow/place_report.tcl flow/load.tcl \
    $(LANE_SDC_FILES)
	$(call run,$(LANE)/logs/5_place.log, \
	  LEVEL=sju_lane LEVEL_DIR=$(LANE) SDC_FILE=$(LANE_SDC) PLACE_DENSITY=$(LANE_DENSITY) \
	    $(OPENROAD) flow/place.tcl && \
	  LEVEL=sju_lane LEVEL_DIR=$(LANE) SDC_FILE=$(LANE_SDC) $(OPENROAD) flow/place_report.tcl)

# One session a corner, so that each view carries its own corner's delays
$(LANE)/sju_lane.lef: $(LANE)/5_place.odb flow/abstract.tcl
	$(call run,$(LANE)/logs/6_abstract_lef.log, \
	  LEVEL_DIR=$(LANE) VIEW=lef $(OPENROAD) flow/abstract.tcl)

$(LANE)/sju_lane_%.lib: $(LANE)/5_place.odb flow/abstract.tcl $(LANE_SDC_FILES)
	$(call run,$(LANE)/logs/6_abstract_$*.log, \
	  LEVEL_DIR=$(LANE) VIEW=lib CORNER=$* SDC_FILE=$(LANE_SDC) $(OPENROAD) flow/abstract.tcl)

# Top

$(TOP)/1_synth.v: $(TOP_SOURCES) $(wildcard flow/yosys/*) flow/config.mk
	$(call run,$(TOP)/logs/1_synth.log, \
	  LEVEL_DIR=$(TOP) SYNTH_TOP=sju SYNTH_FILES="$(TOP_SOURCES)" SYNTH_BLACKBOXES=sju_lane \
	  LIB_FILES="$(LIB_FILES_SS)" yosys -c flow/yosys/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(LANE)/sju_lane.lef flow/floorplan.tcl flow/floorplan_top.py \
    flow/floorplan_finish.tcl
	$(call run,$(TOP)/logs/2_floorplan.log, \
	  LEVEL=sju LEVEL_DIR=$(TOP) LANE_LEF=$(LANE)/sju_lane.lef $(OPENROAD) flow/floorplan.tcl && \
	  LEVEL_DIR=$(TOP) $(OPENROAD_PYTHON) flow/floorplan_top.py && \
	  LEVEL=sju LEVEL_DIR=$(TOP) $(OPENROAD) flow/floorplan_finish.tcl)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pdn_top.tcl
	$(call run,$(TOP)/logs/3_pdn.log, \
	  LEVEL_DIR=$(TOP) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb flow/scan_replace.py
	$(call run,$(TOP)/logs/4_scan.log, \
	  LEVEL_DIR=$(TOP) SCAN_SKIP_CLOCK_PORTS="clk lite_clk" $(OPENROAD_PYTHON) flow/scan_replace.py)

$(TOP)/5_place.odb: $(TOP)/4_scan.odb $(LANE)/sju_lane_SS.lib flow/place.tcl flow/place_report.tcl flow/load.tcl \
    $(TOP_SDC_FILES)
	$(call run,$(TOP)/logs/5_place.log, \
	  LEVEL=sju LEVEL_DIR=$(TOP) SDC_FILE=$(TOP_SDC) LANE_LIB=$(LANE)/sju_lane_SS.lib PLACE_DENSITY=$(TOP_DENSITY) \
	    $(OPENROAD) flow/place.tcl && \
	  LEVEL=sju LEVEL_DIR=$(TOP) SDC_FILE=$(TOP_SDC) LANE_LIB=$(LANE)/sju_lane_SS.lib $(OPENROAD) flow/place_report.tcl)

build/sju_placed.png: $(TOP)/5_place.odb flow/layout_image.py
	$(call run,$(TOP)/logs/image.log, \
	  $(OPENROAD_PYTHON) flow/layout_image.py $(TOP)/5_place.odb $@ 800)

clean:
	rm -rf $(LANE) $(TOP) build/sju_placed.png

include flow/ci.mk
