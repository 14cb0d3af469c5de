# release 1.1: the protection-type escape, made on the released routed database
#
# The released RTL and scripts stay as they are. The patches in eco/ are applied
# to a copy, the copy is synthesized, and the cones that differ from the released
# netlist are brought into the released layout.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_LAYOUT := $(ECO)/layout
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb models constraints design.json
ECO_SOURCES := $(ECO_PATCHES) rtl/files.f $(RTL_FILES) $(wildcard tb/*.sv models/*.v) $(SDC_FILES) design.json

.PHONY: eco eco-src eco-cones eco-layout eco-final eco-gds picture-escape

# the copy, with its design description pointing into it
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(call stamp,eco-src,$(ECO_SOURCES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $@

# changed cones, from the released routed netlist and the patched synthesized one
ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_256x32.lef fakeram7_256x34.lef fakeregfile_64x64.lef)
ECO_LIBERTY = $(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_AO_*LVT_SS_*.lib.gz \
  asap7sc7p5t_OA_*LVT_SS_*.lib.gz asap7sc7p5t_SIMPLE_*LVT_SS_*.lib.gz asap7sc7p5t_INVBUF_*LVT_SS_*.lib.gz))

eco-cones: $(ECO)/cones/edits.txt

# the edit list keeps its date while its content stays, so that the ECO stage
# runs again only for a new list; make reads its date after the comparison
$(ECO)/cones/edits.txt: $(ECO)/cones/compared
	[ -f $@ ] || { rm -f $<; $(MAKE) --no-print-directory $<; }

$(ECO)/cones/compared: $(call stamp,eco-cones,scripts/eco_cones.py) $(LAYOUT)/6_final.v $(ECO_SYNTH_NETLIST)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py $(LAYOUT)/6_final.v $(ECO_SYNTH_NETLIST) --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --edits $(@D)/edits.new > $(@D)/cones.txt 2>&1 \
	  || { tail -n 20 $(@D)/cones.txt; exit 1; }
	cmp -s $(@D)/edits.new $(@D)/edits.txt && rm $(@D)/edits.new || mv $(@D)/edits.new $(@D)/edits.txt
	grep -v 'endpoint ' $(@D)/cones.txt
	touch $@

# the edits on the released routed database, then the final stage and the GDS as for the release
ECO_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(ECO_LAYOUT) ROUTED_STAGE=5_patch ECO_START=$(LAYOUT)/6_final.odb \
  ECO_SPEF=$(LAYOUT)/6_final.spef ECO_EDITS=$(ECO)/cones/edits.txt

eco-layout: $(ECO_LAYOUT)/5_patch.odb

$(ECO_LAYOUT)/5_patch.odb: $(call stamp,eco-layout,flow/functional_eco.tcl flow/common.tcl flow/corners.tcl \
    flow/trunk_layers.tcl $(ROUTE_HOOK)) $(LAYOUT)/6_final.odb $(ECO)/cones/edits.txt
	mkdir -p $(ECO_LAYOUT)
	$(ECO_ENV) $(PNR) flow/functional_eco.tcl > $(ECO_LAYOUT)/5_patch.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/5_patch.log; exit 1; }
	grep '^eco:' $(ECO_LAYOUT)/5_patch.log

eco-final: $(ECO_LAYOUT)/6_final.odb

$(ECO_LAYOUT)/6_final.v: $(ECO_LAYOUT)/6_final.odb ;

$(ECO_LAYOUT)/6_final.odb: $(call stamp,eco-final,$(STAMPS)/eco-layout flow/final.tcl) $(ECO_LAYOUT)/5_patch.odb
	$(ECO_ENV) $(PNR) flow/final.tcl > $(ECO_LAYOUT)/6_final.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/6_final.log; exit 1; }
	grep '^final:' $(ECO_LAYOUT)/6_final.log

eco-gds: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/6_final.gds: $(call stamp,eco-gds,$(STAMPS)/eco-final flow/gds.py) $(ECO_LAYOUT)/6_final.odb
	python3 flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_EMPTY)' --top $(DESIGN) $(ECO_LAYOUT)/6_final.def $@ > $(ECO_LAYOUT)/6_gds.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/6_gds.log; exit 1; }
	tail -n 1 $(ECO_LAYOUT)/6_gds.log

eco: eco-gds

# the project's own mutation test of the escape logic, on the patched copy
.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/design.json
	python3 tests/escape_mutants.py $(ECO_SRC) $(ECO)/mutants

# the picture of the ECO's layout, with its added cells over the units
picture-escape: runs/$(DESIGN)_escape.png

runs/$(DESIGN)_escape.png: $(call stamp,picture_escape,$(STAMPS)/eco-final flow/picture.tcl) $(ECO_LAYOUT)/6_final.odb
	$(LAYOUT_ENV) PICTURE_DEF=$(ECO_LAYOUT)/6_final.def PICTURE_FILE=$@ PICTURE_ADDED=$(ECO_LAYOUT)/5_patch_added.txt \
	  $(PICTURE) flow/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/picture.log; exit 1; }

# the hand-off set of release 1.1, from the ECO's layout and its own sign-off run
.PHONY: handoff-escape
handoff-escape:
	$(MAKE) --no-print-directory handoff-release LAYOUT=$(ECO_LAYOUT) HANDOFF=$(BUILD)/handoff_escape \
	  HANDOFF_STAMP=handoff-escape HANDOFF_LAYOUT_STAMP=$(STAMPS)/eco-gds \
	  SIGNOFF_RUN=$(SIGNOFF_OUT)/escape SIGNOFF_LOG=$(BUILD)/signoff_escape.log
