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

# The netlist's checksum is rewritten only when the netlist changes, so an RTL
# edit that synthesizes to the same netlist leaves the layout as it is.
$(STAMPS)/netlist: $(SYNTH_NETLIST)
	sum=$$(sha256sum $< | cut -c1-64); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $@

$(LAYOUT)/1_floorplan.odb: $(call stamp,floorplan,$(STAMPS)/rules $(SDC_FILES) \
    $(OUTLINE_FILE) flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl) \
    $(STAMPS)/netlist $(RULES)/summary.txt
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

scan: $(LAYOUT)/2_scan.odb

$(LAYOUT)/2_scan.odb: $(call stamp,scan,$(STAMPS)/floorplan flow/scan_swap.tcl) $(LAYOUT)/1_floorplan.odb
	$(call run_stage,flow/scan_swap.tcl,2_scan)

place: $(LAYOUT)/3_place.odb

$(LAYOUT)/3_place.odb: $(call stamp,place,$(STAMPS)/scan flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl) \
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

.PHONY: cts route eco final gds layout check-rules clock-report slvt-share

cts: $(LAYOUT)/4_cts.odb

$(LAYOUT)/4_cts.odb: $(call stamp,cts,$(STAMPS)/place flow/cts.tcl flow/scan_reorder.tcl flow/scan_enable_tree.tcl flow/corners.tcl) $(LAYOUT)/3_place.odb
	$(call run_stage,flow/cts.tcl,4_cts)
	grep '^cts:' $(LAYOUT)/4_cts.log

# a hook from tools/ may hold the clock trunks to their layers in the router
ROUTE_HOOK ?=
LAYOUT_ENV += ROUTE_HOOK=$(ROUTE_HOOK)

route: $(LAYOUT)/5_route.odb

$(LAYOUT)/5_route.odb: $(call stamp,route,$(STAMPS)/cts flow/route.tcl flow/trunk_layers.tcl $(ROUTE_HOOK)) $(LAYOUT)/4_cts.odb
	$(call run_stage,flow/route.tcl,5_route)
	grep '^route:' $(LAYOUT)/5_route.log

# the final stage takes the ECO's database; ROUTED_STAGE=5_route leaves the ECO out
ROUTED_STAGE ?= 5_eco
LAYOUT_ENV += ROUTED_STAGE=$(ROUTED_STAGE)

eco: $(LAYOUT)/5_eco.odb

$(LAYOUT)/5_eco.odb: $(call stamp,eco,$(STAMPS)/route flow/eco.tcl flow/trunk_layers.tcl) $(LAYOUT)/5_route.odb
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

# hand-off set, from the final layout as it stands: make handoff never starts a layout stage, so make gds first
HANDOFF := $(BUILD)/handoff
HANDOFF_BROKEN := $(BUILD)/handoff_broken
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LAYOUT := $(addprefix $(LAYOUT)/6_final.,odb def gds v spef) $(RULES)/blocked_tracks.tcl $(RULES)/blocked_tracks.txt

# the release run of sign-off that the set cites, its console log and the commit that built the layout
SIGNOFF_RUN ?= $(BUILD)/signoff/full
SIGNOFF_LOG ?= $(BUILD)/signoff_full.log
SIGNOFF_REPORTS = $(SIGNOFF_RUN)/report.json $(SIGNOFF_LOG) $(SIGNOFF_RUN)/drc/violations.txt
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF)
HANDOFF_SCRIPTS := flow/handoff.tcl scripts/write_sdc.tcl scripts/read_sdc.tcl scripts/feedthrough_lef.py \
  scripts/manifest.py scripts/check_views.py

.PHONY: handoff-release pin-table check-views check-views-broken check-sdc-broken port-paths

handoff-release: $(HANDOFF)/done

# another level's set takes its own stamp and the stamp of its layout
HANDOFF_STAMP ?= handoff
HANDOFF_LAYOUT_STAMP ?= $(STAMPS)/gds

$(HANDOFF)/done: $(call stamp,$(HANDOFF_STAMP),$(HANDOFF_LAYOUT_STAMP) $(HANDOFF_SCRIPTS) $(SDC_FILES) $(SIGNOFF_RUN)/report.json)
	@for file in $(HANDOFF_LAYOUT) $(SIGNOFF_REPORTS); do \
	  [ -f $$file ] || { echo "FAIL  no $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)

	# layout, netlist and parasitics
	cp $(LAYOUT)/6_final.odb $(HANDOFF)/$(DESIGN).odb
	cp $(LAYOUT)/6_final.def $(HANDOFF)/$(DESIGN).def
	cp $(LAYOUT)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(LAYOUT)/6_final.v $(HANDOFF)/$(DESIGN).v
	# the kit has one set of RC rules, so one extraction serves every corner and the files are links
	cp $(LAYOUT)/6_final.spef $(HANDOFF)/$(DESIGN)_SS.spef
	ln -f $(HANDOFF)/$(DESIGN)_SS.spef $(HANDOFF)/$(DESIGN)_TT.spef
	ln -f $(HANDOFF)/$(DESIGN)_SS.spef $(HANDOFF)/$(DESIGN)_FF.spef

	# standalone constraints, each read back in a clean session
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) MODE_SDC=constraints/$(DESIGN).$$mode.sdc SDC_OUT=$(HANDOFF)/$(DESIGN).$$mode.sdc \
	    $(PNR) scripts/write_sdc.tcl > $(HANDOFF)/sdc_$$mode.log 2>&1 || { tail -n 30 $(HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF)/sdc_$$mode.log; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call read_sdc_check,$(HANDOFF)/$(DESIGN).$$mode.sdc,$(HANDOFF)/read_$$mode.log); \
	done

	# timing views from the functional constraints without the ports' driving cells
	grep -v '^set_driving_cell' $(HANDOFF)/$(DESIGN).func.sdc > $(HANDOFF)/$(DESIGN).model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(PNR) flow/handoff.tcl \
	    > $(HANDOFF)/view_$$corner.log 2>&1 || { tail -n 30 $(HANDOFF)/view_$$corner.log; exit 1; }; \
	done
	grep -h '^handoff:' $(HANDOFF)/view_*.log
	python3 scripts/check_views.py --insertion $(VIEW_SLEW_PS) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) \
	  | tee $(HANDOFF)/clock_insertion.txt
	python3 scripts/feedthrough_lef.py $(HANDOFF)/$(DESIGN).full.lef $(RULES)/blocked_tracks.tcl \
	  $(RULES)/blocked_tracks.txt $(HANDOFF)/$(DESIGN).lef
	rm $(HANDOFF)/$(DESIGN).full.lef

	# reports of the cited sign-off run
	cp $(SIGNOFF_RUN)/report.json $(HANDOFF)/signoff_report.json
	cp $(SIGNOFF_LOG) $(HANDOFF)/signoff_summary.txt
	cp $(SIGNOFF_RUN)/drc/violations.txt $(HANDOFF)/signoff_drc_markers.txt
	grep '^SIGNOFF ' $(HANDOFF)/signoff_summary.txt

	python3 scripts/manifest.py $(HANDOFF) --commit $(LAYOUT_COMMIT) --layout-run $(LAYOUT) \
	  --signoff-run $(SIGNOFF_RUN) --signoff-report $(SIGNOFF_RUN)/report.json --output $(HANDOFF)/manifest.tsv
	$(call check_views,$(HANDOFF)/$(DESIGN)_SS.lib) > $(HANDOFF)/check_views.log \
	  || { cat $(HANDOFF)/check_views.log; exit 1; }
	tail -n 1 $(HANDOFF)/check_views.log
	touch $@

# a clean session reads one SDC: no warning or error may follow the read
# read_sdc_check SDC, LOG
define read_sdc_check
$(HANDOFF_ENV) SDC_IN=$(1) $(PNR) scripts/read_sdc.tcl > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; \
if sed -n '/^sdc: reading/,$$p' $(2) | grep -q '^\[WARNING\|^\[ERROR\|^Error'; then \
  sed -n '/^sdc: reading/,$$p' $(2) | grep '^\[WARNING\|^\[ERROR\|^Error'; echo "FAIL  $(1) does not read cleanly"; exit 1; \
fi; \
grep '^sdc: .* setup' $(2)
endef

# a copy of the functional SDC with one cell pattern misspelt passes only when the clean read rejects it
check-sdc-broken:
	[ -f $(HANDOFF)/$(DESIGN).func.sdc ] || { echo "FAIL  no $(HANDOFF)/$(DESIGN).func.sdc"; exit 1; }
	mkdir -p $(HANDOFF_BROKEN)
	sed '0,/first_stage\*/s//first_stages*/' $(HANDOFF)/$(DESIGN).func.sdc > $(HANDOFF_BROKEN)/$(DESIGN).func.sdc
	! ( $(call read_sdc_check,$(HANDOFF_BROKEN)/$(DESIGN).func.sdc,$(HANDOFF_BROKEN)/read_func.log) ) \
	  || { echo "the clean read passed a broken SDC"; exit 1; }

# the view's port arcs against sign-off's port timing at SS
VIEW_TIMING = $(SIGNOFF_RUN)/timing/func/SS/sta.tsv
VIEW_PORTS := cpl_data cmd_valid tag_valid cmd_ready cpl_ready tag_ready vrd_valid vrd_slot vrd_command vrd_pass \
  vrd_flags sts_valid sts_command sts_status scan_out
VIEW_SLEW_PS := 16
VIEW_TOLERANCE_PS := 25
check_views = python3 scripts/check_views.py $(1) $(VIEW_TIMING) $(HANDOFF)/$(DESIGN).func.sdc \
  --ports $(VIEW_PORTS) --slew $(VIEW_SLEW_PS) --tolerance $(VIEW_TOLERANCE_PS)

check-views:
	$(call check_views,$(HANDOFF)/$(DESIGN)_SS.lib)

# the compared ports' worst paths in a flat session of the hand-off netlist, parasitics and constraints, with drivers
port-paths:
	$(HANDOFF_ENV) SDC_IN=$(HANDOFF)/$(DESIGN).func.sdc REPORT_PORTS="cmd_valid tag_valid cpl_data[308] vrd_valid[1] sts_valid" \
	  $(PNR) scripts/read_sdc.tcl > $(BUILD)/handoff_port_paths.rpt 2>&1 || { tail -n 30 $(BUILD)/handoff_port_paths.rpt; exit 1; }
	grep -c "^Startpoint" $(BUILD)/handoff_port_paths.rpt

# a copy of the SS view whose cmd_valid setup is 60 ps larger passes only when the check rejects it
check-views-broken:
	[ -f $(HANDOFF)/$(DESIGN)_SS.lib ] || { echo "FAIL  no $(HANDOFF)/$(DESIGN)_SS.lib"; exit 1; }
	mkdir -p $(HANDOFF_BROKEN)
	python3 scripts/check_views.py --damage cmd_valid setup_rising 60 $(HANDOFF)/$(DESIGN)_SS.lib \
	  $(HANDOFF_BROKEN)/$(DESIGN)_SS.lib
	! $(call check_views,$(HANDOFF_BROKEN)/$(DESIGN)_SS.lib) > $(HANDOFF_BROKEN)/check_views.txt \
	  || { echo "the check passed a damaged view"; exit 1; }
	grep 'FAIL\|arcs within' $(HANDOFF_BROKEN)/check_views.txt

# pin table of the integration notes, committed with this generator
PIN_TABLE_SOURCE ?= $(LAYOUT), commit $(LAYOUT_COMMIT)

pin-table:
	[ -f $(LAYOUT)/6_final.def ] || { echo "FAIL  no $(LAYOUT)/6_final.def"; exit 1; }
	python3 scripts/pin_table.py $(LAYOUT)/6_final.def doc/pin_table.rst --source "$(PIN_TABLE_SOURCE)"

# spare table of the floorplan document, committed with this generator, from the placed or the final DEF
SPARE_DEF ?= $(LAYOUT)/3_place.def
SPARE_TABLE_SOURCE ?= $(LAYOUT), commit $(LAYOUT_COMMIT)
SPARE_LEFS := $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# spare_table OUTPUT
define spare_table
[ -f $(SPARE_DEF) ] || { echo "FAIL  no $(SPARE_DEF)"; exit 1; }
python3 scripts/spare_table.py $(SPARE_DEF) $(1) --source "$(SPARE_TABLE_SOURCE)" --lef $(SPARE_LEFS)
endef

.PHONY: spare-table check-spares
spare-table:
	$(call spare_table,doc/spare_table.rst)

# the same checks, with the table written into the build folder
check-spares:
	$(call spare_table,$(BUILD)/spare_table.rst)
