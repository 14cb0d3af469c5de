# release 2.1: escape off, in spare cells and metal on the routed database of release 2.0
#
# Release 2.0's RTL, testbench and scripts stay as they are, so make still builds its database. The
# patches in eco/ are applied to a copy, which is synthesized and signed off at its own level, and
# the committed edit list is applied to release 2.0's final database.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_LAYOUT := $(ECO)/layout
ECO_PATCHES := eco/escape_off_rtl.patch eco/escape_off_tb.patch
ECO_EDITS := eco/escape_off_edits.txt
ECO_COPIED := rtl tb models constraints design.json
ECO_SOURCES := $(ECO_PATCHES) rtl/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh models/*.v) $(SDC_FILES) design.json

.PHONY: eco-src eco-cones eco-layout eco-gds eco picture-escape-off spare-table-eco check-spares-eco

# the copy, with its design description pointing into it
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(call stamp,eco-src,$(ECO_SOURCES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  [ -f $$patch ] || { echo "no patch $$patch"; exit 1; }; \
	  patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $@

# endpoints whose function changed, from release 2.0's routed netlist and the patched synthesized
# one, which the edit list must copy
ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_256x32.lef fakeram7_256x34.lef fakeregfile_64x64.lef)
ECO_LIBERTY = $(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_*LVT_SS_*.lib.gz \
  asap7sc7p5t_OA_*LVT_SS_*.lib.gz asap7sc7p5t_SIMPLE_*LVT_SS_*.lib.gz asap7sc7p5t_INVBUF_*LVT_SS_*.lib.gz))

eco-cones: $(ECO)/cones/cones.txt

$(ECO)/cones/cones.txt: $(call stamp,eco-cones,scripts/eco_cones.py) $(LAYOUT)/6_final.v $(ECO_SYNTH_NETLIST)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py $(LAYOUT)/6_final.v $(ECO_SYNTH_NETLIST) --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --edits $(@D)/generic_edits.txt > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@
	grep 'endpoint ' $@

# the edits, the changed nets routed alone, their wiring spliced in, then the reports and the GDS
ECO_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(ECO_LAYOUT) ECO_START=$(LAYOUT)/6_final.odb ECO_EDITS=$(ECO_EDITS) \
  ECO_NETS=$(ECO_LAYOUT)/changed_nets.txt

# eco_stage SCRIPT, LOG NAME
define eco_stage
mkdir -p $(ECO_LAYOUT)
$(ECO_ENV) $(PNR) $(1) > $(ECO_LAYOUT)/$(2).log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/$(2).log; exit 1; }
endef

eco-layout: $(ECO_LAYOUT)/6_final.odb

$(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.def: $(ECO_LAYOUT)/6_final.odb ;

$(ECO_LAYOUT)/6_final.odb: $(call stamp,eco-layout,$(ECO_EDITS) flow/escape_off_edit.tcl flow/escape_off_route.tcl \
    flow/escape_off_final.tcl scripts/splice_nets.py flow/common.tcl flow/corners.tcl $(STAMPS)/final) $(LAYOUT)/6_final.odb
	rm -rf $(ECO_LAYOUT)
	$(call eco_stage,flow/escape_off_edit.tcl,5_edit)
	grep '^eco:' $(ECO_LAYOUT)/5_edit.log | grep -v 'new net'
	$(call eco_stage,flow/escape_off_route.tcl,5_route_eco)
	grep -E '^eco:|Number of violations' $(ECO_LAYOUT)/5_route_eco.log | tail -n 2
	python3 scripts/splice_nets.py $(ECO_LAYOUT)/5_edit.def $(ECO_LAYOUT)/5_route_eco.def \
	  $(ECO_LAYOUT)/changed_nets.txt $(ECO_LAYOUT)/5_patch.def
	$(call eco_stage,flow/escape_off_final.tcl,6_final)
	grep '^final:' $(ECO_LAYOUT)/6_final.log

eco-gds: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/6_final.gds: $(call stamp,eco-gds,$(STAMPS)/eco-layout flow/gds.py) $(ECO_LAYOUT)/6_final.odb
	python3 flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_EMPTY)' --top $(DESIGN) $(ECO_LAYOUT)/6_final.def $@ > $(ECO_LAYOUT)/6_gds.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/6_gds.log; exit 1; }
	tail -n 1 $(ECO_LAYOUT)/6_gds.log

eco: eco-gds

# the router's count on the changed nets; a count above zero needs a pending row
check-route-eco: $(ECO_LAYOUT)/6_final.odb
	$(call route_check,$(ECO_LAYOUT)/5_route_eco.log)

# the spare table of the ECO's layout, with the spares in use, and its check
spare-table-eco check-spares-eco: SPARE_DEF = $(ECO_LAYOUT)/6_final.def
spare-table-eco check-spares-eco: SPARE_TABLE_SOURCE = $(ECO_LAYOUT), commit $(LAYOUT_COMMIT)

spare-table-eco:
	$(call spare_table,doc/spare_table_escape_off.rst)

check-spares-eco:
	$(call spare_table,$(BUILD)/spare_table_escape_off.rst)

# the picture of the ECO's layout, with the spares in use marked
picture-escape-off: runs/$(DESIGN)_escape_off.png

runs/$(DESIGN)_escape_off.png: $(call stamp,picture_escape_off,$(STAMPS)/eco-layout flow/picture.tcl $(ECO_EDITS)) \
    $(ECO_LAYOUT)/6_final.odb
	grep '^pin spare_' $(ECO_EDITS) | cut -d ' ' -f 2 | sort -u > $(ECO_LAYOUT)/spares_in_use.txt
	$(LAYOUT_ENV) PICTURE_DEF=$(ECO_LAYOUT)/6_final.def PICTURE_FILE=$@ PICTURE_USED=$(ECO_LAYOUT)/spares_in_use.txt \
	  PICTURE_NETS=$(ECO_LAYOUT)/changed_nets.txt PICTURE_RULERS=$(ECO_LAYOUT)/eco_rulers.txt \
	  $(PICTURE) flow/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/picture.log; exit 1; }

# the timing read that chose the gating points, on release 2.0's routed database
.PHONY: escape-timing
escape-timing: $(LAYOUT)/6_final.odb
	$(LAYOUT_ENV) $(PNR) flow/escape_off_timing.tcl > $(ECO)/timing.log 2>&1 || { tail -n 30 $(ECO)/timing.log; exit 1; }
	grep '^timing:' $(ECO)/timing.log

# the project's own checks on the patched copy and the ECO's netlist
.PHONY: x-check-eco equivalence-eco handoff-escape-off handoff
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

x-check-eco: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory x-check X_RTL="$(ECO_RTL)" XCHECK_DIR=$(BUILD)/verify/eco_xcheck

# The patched copy's synthesized netlist against its RTL, as for release 2.0. The ECO's routed
# netlist against that synthesized netlist is sign-off's own equiv check: the flow's checker found no
# relation between the routed netlist's registers and the patched RTL's, with either synthesis's
# stages as hints and with the resets named (run record "Release 2.1").
equivalence-eco: $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) EQUIV_RTL="$(ECO_RTL)" \
	  EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_DIR=$(realpath $(BUILD))/eco/eqcheck

# both releases' sets, each from its own release run
handoff: handoff-release handoff-escape-off

# release 2.1's set, from the ECO's layout
handoff-escape-off:
	$(MAKE) --no-print-directory handoff-release LAYOUT=$(ECO_LAYOUT) HANDOFF=$(BUILD)/handoff_escape_off \
	  HANDOFF_STAMP=handoff-escape-off HANDOFF_LAYOUT_STAMP=$(STAMPS)/eco-gds \
	  SIGNOFF_RUN=$(SIGNOFF_OUT)/escape_off SIGNOFF_LOG=$(BUILD)/signoff_escape_off.log
