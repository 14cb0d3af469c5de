PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PNR ?= openroad -threads $(THREADS) -no_splash -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC_FUNC ?= constraints/$(DESIGN).func.sdc
SDC_FILES ?= $(wildcard constraints/$(DESIGN).*.sdc)

LAYOUT := $(BUILD)/layout
RULES := $(BUILD)/rules

# outline, derived in doc/floorplan.rst
DIE_AREA := 0 0 302.022 188.73
CORE_AREA := 2.16 2.16 299.862 186.57
PLACE_DENSITY := 0.60

LAYOUT_ENV := DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
  RESULTS_DIR=$(LAYOUT) RULES_DIR=$(RULES) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(SDC_FUNC) \
  DIE_AREA="$(DIE_AREA)" CORE_AREA="$(CORE_AREA)" PLACE_DENSITY=$(PLACE_DENSITY)

# one stage: script, log name
define run_stage
mkdir -p $(LAYOUT)
$(LAYOUT_ENV) $(PNR) $(1) > $(LAYOUT)/$(2).log 2>&1 || { tail -n 30 $(LAYOUT)/$(2).log; exit 1; }
endef

.PHONY: rules floorplan scan place picture check-floorplan

# the outline as a file, so that a change of it alone, and no other edit here, redoes the rules and the floorplan
OUTLINE_FILE := $(shell mkdir -p $(STAMPS); \
  [ "$$(cat $(STAMPS)/outline 2>/dev/null)" = "$(DIE_AREA) / $(CORE_AREA) / $(PLACE_DENSITY)" ] \
  || echo "$(DIE_AREA) / $(CORE_AREA) / $(PLACE_DENSITY)" > $(STAMPS)/outline; \
  echo $(STAMPS)/outline)

# manufacturability rules from the kit
RULE_INPUTS := flow/make_rules.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
rules: $(RULES)/summary.txt

$(RULES)/summary.txt: $(call stamp,rules,$(RULE_INPUTS) $(OUTLINE_FILE))
	tclsh flow/make_rules.tcl $(RULES) $(wordlist 2,3,$(RULE_INPUTS)) "$(DIE_AREA)" "$(CORE_AREA)" \
	  $(wordlist 4,5,$(RULE_INPUTS))

floorplan: $(LAYOUT)/1_floorplan.odb

$(LAYOUT)/1_floorplan.odb: $(call stamp,floorplan,$(wildcard $(STAMPS)/synth $(SYNTH_NETLIST)) $(STAMPS)/rules $(SDC_FILES) \
    $(OUTLINE_FILE) flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl) \
    $(RULES)/summary.txt | $(SYNTH_NETLIST)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

scan: $(LAYOUT)/2_scan.odb

$(LAYOUT)/2_scan.odb: $(call stamp,scan,$(STAMPS)/floorplan flow/scan_swap.tcl) $(LAYOUT)/1_floorplan.odb
	$(call run_stage,flow/scan_swap.tcl,2_scan)

place: $(LAYOUT)/3_place.odb

$(LAYOUT)/3_place.odb: $(call stamp,place,$(STAMPS)/scan flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl) \
    $(LAYOUT)/2_scan.odb
	$(call run_stage,flow/place.tcl,3_place)
	grep '^place:' $(LAYOUT)/3_place.log

# the picture is committed, so it is written where it stays
picture: runs/$(DESIGN)_placed.png runs/$(DESIGN)_routed.png

runs/$(DESIGN)_placed.png: $(call stamp,picture,$(STAMPS)/place flow/picture.tcl) $(LAYOUT)/3_place.odb
	$(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT)/3_place.def PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl \
	  > $(LAYOUT)/picture.log 2>&1 || { tail -n 30 $(LAYOUT)/picture.log; exit 1; }

runs/$(DESIGN)_routed.png: $(call stamp,picture_routed,$(STAMPS)/final flow/picture.tcl) $(LAYOUT)/6_final.odb
	$(LAYOUT_ENV) PICTURE_DEF=$(LAYOUT)/6_final.def PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl \
	  > $(LAYOUT)/picture_routed.log 2>&1 || { tail -n 30 $(LAYOUT)/picture_routed.log; exit 1; }

# a DEF can be given on the command line, to see the check fail on a wrong one
CHECK_DEF ?= $(LAYOUT)/3_place.def
check-floorplan: $(LAYOUT)/3_place.odb
	$(LAYOUT_ENV) CHECK_DEF=$(CHECK_DEF) SCAN_DEF=$(LAYOUT)/2_scan.def $(PNR) scripts/check_floorplan.tcl

.PHONY: cts route eco final gds layout check-rules clock-report slvt-share handoff

cts: $(LAYOUT)/4_cts.odb

$(LAYOUT)/4_cts.odb: $(call stamp,cts,$(STAMPS)/place flow/cts.tcl flow/scan_enable_tree.tcl flow/corners.tcl) $(LAYOUT)/3_place.odb
	$(call run_stage,flow/cts.tcl,4_cts)
	grep '^cts:' $(LAYOUT)/4_cts.log

# a hook from tools/ may hold the clock trunks to their layers in the router
ROUTE_HOOK ?=
LAYOUT_ENV += ROUTE_HOOK=$(ROUTE_HOOK)

route: $(LAYOUT)/5_route.odb

$(LAYOUT)/5_route.odb: $(call stamp,route,$(STAMPS)/cts flow/route.tcl $(ROUTE_HOOK)) $(LAYOUT)/4_cts.odb
	$(call run_stage,flow/route.tcl,5_route)
	grep '^route:' $(LAYOUT)/5_route.log

# the final stage takes the ECO's database; ROUTED_STAGE=5_route leaves the ECO out
ROUTED_STAGE ?= 5_eco
LAYOUT_ENV += ROUTED_STAGE=$(ROUTED_STAGE)

eco: $(LAYOUT)/5_eco.odb

$(LAYOUT)/5_eco.odb: $(call stamp,eco,$(STAMPS)/route flow/eco.tcl) $(LAYOUT)/5_route.odb
	$(call run_stage,flow/eco.tcl,5_eco)
	grep '^eco:' $(LAYOUT)/5_eco.log

final: $(LAYOUT)/6_final.odb

# the netlist is written with the final database
$(LAYOUT)/6_final.v: $(LAYOUT)/6_final.odb ;

$(LAYOUT)/6_final.odb: $(call stamp,final,$(STAMPS)/$(ROUTED_STAGE:5_%=%) flow/final.tcl) $(LAYOUT)/$(ROUTED_STAGE).odb
	$(call run_stage,flow/final.tcl,6_final)
	grep '^final:' $(LAYOUT)/6_final.log

# cell and macro views of the kit; the memories have no layout and stay empty cells
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY := fake(ram|regfile).*

gds: $(LAYOUT)/6_final.gds

$(LAYOUT)/6_final.gds: $(call stamp,gds,$(STAMPS)/final flow/gds.py) $(LAYOUT)/6_final.odb
	python3 flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_EMPTY)' --top $(DESIGN) $(LAYOUT)/6_final.def $@ > $(LAYOUT)/6_gds.log 2>&1 \
	  || { tail -n 30 $(LAYOUT)/6_gds.log; exit 1; }
	tail -n 1 $(LAYOUT)/6_gds.log

layout: gds

# the checks take a DEF from the command line too, to see them fail on a wrong one
RULES_DEF ?= $(LAYOUT)/6_final.def
check-rules:
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(RULES_DEF) tclsh scripts/check_rules.tcl

CLOCK_DEF ?= $(LAYOUT)/4_cts.def
clock-report:
	$(LAYOUT_ENV) CHECK_DEF=$(CLOCK_DEF) CLOCK_SINKS=$(LAYOUT)/clock_sinks.tsv $(PNR) scripts/clock_report.tcl

SLVT_DEF ?= $(LAYOUT)/6_final.def
slvt-share:
	$(LAYOUT_ENV) CHECK_DEF=$(SLVT_DEF) $(PNR) scripts/slvt_share.tcl

# hand-off views: layout, abstract, a timing view for each corner, netlist, parasitics and constraints
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

handoff: $(HANDOFF)/done

$(HANDOFF)/done: $(call stamp,handoff,$(STAMPS)/gds flow/handoff.tcl $(SDC_FILES)) $(LAYOUT)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(LAYOUT)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(LAYOUT)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp $(LAYOUT)/6_final.spef $(HANDOFF)/$(DESIGN).spef
	cp $(SDC_FILES) $(HANDOFF)/
	# the timing views take their ports undriven, so that the top's own drivers are not counted twice
	sed 's/braeburn_pi.common.sdc/braeburn_pi.model_common.sdc/' $(SDC_FUNC) > $(HANDOFF)/$(DESIGN).model.sdc
	grep -v '^set_driving_cell' constraints/$(DESIGN).common.sdc > $(HANDOFF)/$(DESIGN).model_common.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner $(PNR) flow/handoff.tcl \
	    > $(HANDOFF)/handoff_$$corner.log 2>&1 || { tail -n 30 $(HANDOFF)/handoff_$$corner.log; exit 1; }; \
	done
	grep -h '^handoff:' $(HANDOFF)/handoff_*.log
	touch $@
