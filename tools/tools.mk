# tool command lines for the layout include
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
PNR := laypnr -threads $(THREADS) -no_splash -exit
ROUTE_HOOK := tools/route_hook.tcl
PNR_EXE := $(shell command -v laypnr)
SYNTH := gatesyn
SIM := poppy
EQUIV := eqcheck
SIGNOFF := signoff

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(DESIGN).common.sdc
SYNTH_INPUTS := rtl/files.f $(RTL_FILES) $(SDC_FILES) tools/synth.tcl

# LANES as a file, so that a change of it alone redoes synthesis
LANES_FILE := $(shell mkdir -p $(STAMPS); \
  [ "$$(cat $(STAMPS)/lanes 2>/dev/null)" = "$(LANES)" ] || echo "$(LANES)" > $(STAMPS)/lanes; \
  echo $(STAMPS)/lanes)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth,$(SYNTH_INPUTS) $(LANES_FILE))
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(@D) $(LANES) $(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

# The border times of the lane datapath, committed so that a later synthesis builds its matrices
# as this one did. Renew them with make synth-borders after a change of the datapath or its ports.
synth-borders: $(SYNTH_NETLIST)
	cp $(SYNTH_DIR)/borders.txt tools/lane_borders.txt

# The lane datapath's gates as synthesized from another commit's RTL, against this checkout's, by
# this script and border file, each at two thread counts. The default is the commit whose RTL is
# release 1.0's function in the datapath modules of release 2.0.
COMPARE_COMMIT ?= 6d0221e
COMPARE_THIS ?= .
COMPARE_DIR := $(BUILD)/datapath_compare
COMPARE_THREADS := 4 8
DATAPATH_CELLS = python3 scripts/datapath_cells.py --prefix 'u_lanes\.g_lane\[[0-9]+\]\..*u_matrix\.'

.PHONY: synth-borders datapath-compare
datapath-compare:
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)/source/tools
	git archive $(COMPARE_COMMIT) rtl constraints | tar -x -C $(COMPARE_DIR)/source
	cp tools/lane_borders.txt $(COMPARE_DIR)/source/tools/
	for threads in $(COMPARE_THREADS); do \
	  (cd $(COMPARE_DIR)/source && $(SYNTH) $(CURDIR)/tools/synth.tcl $(abspath $(COMPARE_DIR))/other_$$threads $(LANES) $$threads \
	    > $(abspath $(COMPARE_DIR))/other_$$threads.log 2>&1) || { tail -n 20 $(COMPARE_DIR)/other_$$threads.log; exit 1; }; \
	  (cd $(COMPARE_THIS) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(abspath $(COMPARE_DIR))/this_$$threads $(LANES) $$threads \
	    > $(abspath $(COMPARE_DIR))/this_$$threads.log 2>&1) || { tail -n 20 $(COMPARE_DIR)/this_$$threads.log; exit 1; }; \
	done
	for netlist in this_8 other_4 other_8; do \
	  $(DATAPATH_CELLS) $(COMPARE_DIR)/this_4/$(DESIGN).v $(COMPARE_DIR)/$$netlist/$(DESIGN).v || exit 1; \
	done
	for netlist in this_4 this_8 other_4 other_8; do \
	  echo "$$netlist: $$(grep '^cells ' $(COMPARE_DIR)/$$netlist/counts.txt)"; \
	done

# testbench
BENCH_DIR := $(BUILD)/bench
design_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_TOP = $(call design_json,d["bench"]["top"])
BENCH_FILES = $(call design_json," ".join(d["bench"]["files"]))
BENCH_PERIOD = $(call design_json,d["clocks"][0]["period_ns"])
MODEL_FILES = $(wildcard models/*.v)
bench_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# a run passes when its last line, before the simulator's own closing report, is BENCH PASS
define bench_loop
failed=0; \
while read -r args; do \
  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
  log=$(1)/$$name.log; \
  $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || echo "exit $$?" >> $$log; \
  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
    echo "pass  $$args"; \
  else \
    echo "FAIL  $$args  ($$log)"; failed=1; \
  fi; \
done < <($(bench_runs)); \
exit $$failed
endef

.PHONY: bench bench-poppy
bench: $(BENCH_DIR)/verilator/bench
	@$(call bench_loop,$(BENCH_DIR)/verilator,$<)

$(BENCH_DIR)/verilator/bench: $(call stamp,bench,$(wildcard $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)) design.json tools/tools.mk)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(@D) -o bench -j $(THREADS) \
	  $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

POPPY_RUN = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps --cache $(BENCH_DIR)/poppy/cache \
  --top $(BENCH_TOP) --seed 1 $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	@$(call bench_loop,$(BENCH_DIR)/poppy,$(POPPY_RUN))

# equivalence of the last netlist of the flow with the RTL; the synthesized one can be checked with
# EQUIV_NETLIST=$(SYNTH_NETLIST), and another LANES with EQUIV_LANES
# the checker refuses inputs behind a link or in its own folder, so it runs in the real folder with its inputs one level down
EQUIV_NETLIST ?= $(BUILD)/layout/6_final.v
EQUIV_LANES ?= $(LANES)
EQUIV_DIR ?= $(realpath $(BUILD))/eqcheck
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
STD_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
  fakeram_256x64.lib fakeram7_256x32.lib fakeram7_256x34.lib fakeregfile_64x64.lib)
comma := ,
space := $() $()
quoted = [$(subst $(space),$(comma)$(space),$(foreach f,$(1),'$(f)'))]

.PHONY: eqcheck equivalence equivalence-broken
equivalence: eqcheck

# job in $(1), netlist copy made with the options in $(2)
# scan_out leaves both sides, since only the netlist has the chains that drive it; the golden's x
# values (the walk buffer read at a pointer of 3, and the defaults of one-hot selects) are don't-care,
# as synthesis took them
define equivalence_job
rm -rf $(1)
mkdir -p $(1)/in
python3 scripts/equivalence_netlist.py $(EQUIV_NETLIST) $(1)/in/$(DESIGN).v scan_out $(2)
cp -r $(EQUIV_STAGES) $(1)/in/stages
$(SYNTH) ref --top $(DESIGN) -G LANES=$(EQUIV_LANES) $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(EQUIV_RTL) > $(1)/ref.log 2>&1 \
  || { tail -n 30 $(1)/ref.log; exit 1; }
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(DESIGN).v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: $(call quoted,$(STD_LIBS) $(MACRO_LIBS))"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'host_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > $(1)/job.yaml
endef

eqcheck: $(EQUIV_NETLIST)
	$(call equivalence_job,$(EQUIV_DIR),)
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
	grep -h 'Verdict' $(EQUIV_DIR)/run.log

# the same job on a copy whose sts_valid driver is inverted passes only when the checker reports a difference (exit 1)
equivalence-broken: $(EQUIV_NETLIST)
	$(call equivalence_job,$(EQUIV_DIR)/broken,--break-port sts_valid)
	cd $(EQUIV_DIR)/broken && status=0 && { $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } \
	  && [ $$status -eq 1 ] || { tail -n 5 run.log; echo "the check did not fail on the broken copy"; exit 1; }
	grep -h 'Verdict' $(EQUIV_DIR)/broken/run.log

# release 2.1: the patched copy, synthesized by the same script and border file in the copy's folder
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-synth datapath-compare-eco
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(BUILD)/eco/src/design.json tools/synth.tcl tools/lane_borders.txt
	rm -rf $(@D)
	mkdir -p $(@D) $(BUILD)/eco/src/tools
	cp tools/lane_borders.txt $(BUILD)/eco/src/tools/
	cd $(BUILD)/eco/src && $(SYNTH) $(CURDIR)/tools/synth.tcl $(abspath $(@D)) $(LANES) $(THREADS) \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -n 30 $(abspath $(@D))/synth.log; exit 1; }
	cat $(@D)/counts.txt

# the lane datapath of the patched copy against release 2.0's, gate for gate, at both thread counts
datapath-compare-eco: $(BUILD)/eco/src/design.json
	mkdir -p $(BUILD)/eco/src/tools
	cp tools/lane_borders.txt $(BUILD)/eco/src/tools/
	$(MAKE) --no-print-directory datapath-compare COMPARE_COMMIT=HEAD COMPARE_THIS=$(BUILD)/eco/src
