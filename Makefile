# SETTINGS
LANES ?= 3
BUILD := build
RTL_FILES := rtl/files.f
RTL_SOURCES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_FILES) 2>/dev/null | tr ' ' '\n' | grep -v '^[-+]' | grep .)
FLOW_SDC := constraints/func.sdc
SYNTH_DIR := $(BUILD)/synth/lanes$(LANES)
FLOW_DIR := $(BUILD)/flow
A1_DIR := $(BUILD)/a1
A1_LEVEL := fyne_eq_a1
A1_FLOW_DIR := $(A1_DIR)/flow
A1_FILL_DIR := $(A1_FLOW_DIR)/fill
L4_DIR := $(BUILD)/l4
LEVEL := fyne_eq
DESIGN := design.json
CHECKS_DIR := $(BUILD)/checks
PYTHON ?= python3

include tools/tools.mk

.PHONY: synth synth-counts synthesis-cells equivalence flow floorplan macros pins scan pdn place spares stitch \
	cts global-route route eco equivalence-placed picture check-floorplan clean-flow FORCE

# Content stamps: a stage runs again only when the content of its inputs changes, never for
# a newer date alone. A stamp file is rewritten only when the hash of its inputs differs.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "LANES=$(LANES)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/fyne_eq.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_SOURCES) $(FLOW_SDC) tools/synth.tcl)

$(SYNTH_DIR)/fyne_eq.v: $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(LANES),0)

# Cells per unit come from a build that keeps the modules apart.
synth-counts: $(SYNTH_DIR)/hierarchy/cell_usage.rpt

$(SYNTH_DIR)/hierarchy/cell_usage.rpt: $(SYNTH_DIR)/hierarchy/inputs.sha
	$(call synthesize,$(SYNTH_DIR)/hierarchy,$(LANES),1)

$(SYNTH_DIR)/hierarchy/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_SOURCES) $(FLOW_SDC) tools/synth.tcl)

# Both sizes of the first synthesis, for the choice of LANES.
synthesis-cells:
	$(MAKE) synth synth-counts LANES=4
	$(MAKE) synth synth-counts LANES=3
	mkdir -p runs
	$(call cell_counts,4 3) > runs/synthesis_cells.rst

equivalence: $(SYNTH_DIR)/fyne_eq.v
	$(call equivalence,$(SYNTH_DIR),$(LANES))

# LAYOUT
# Each stage reads the database of the one before and writes its own database and DEF.
STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_pdn 6_place 7_spares 8_stitch 9_cts 10_global_route 11_route 12_eco
SCRIPT_1_floorplan := floorplan
SCRIPT_2_macros := macros
SCRIPT_3_pins := pins
SCRIPT_4_scan := scan
SCRIPT_5_pdn := pdn
SCRIPT_6_place := place
SCRIPT_7_spares := spares
SCRIPT_8_stitch := stitch
SCRIPT_9_cts := cts
SCRIPT_10_global_route := global_route
SCRIPT_11_route := route
SCRIPT_12_eco := eco
export FLOW_DIR FLOW_SDC
export FLOW_NETLIST := $(SYNTH_DIR)/fyne_eq.v

floorplan: $(FLOW_DIR)/1_floorplan.odb
macros: $(FLOW_DIR)/2_macros.odb
pins: $(FLOW_DIR)/3_pins.odb
scan: $(FLOW_DIR)/4_scan.odb
pdn: $(FLOW_DIR)/5_pdn.odb
place: $(FLOW_DIR)/6_place.odb
spares: $(FLOW_DIR)/7_spares.odb
stitch: $(FLOW_DIR)/8_stitch.odb
cts: $(FLOW_DIR)/9_cts.odb
global-route: $(FLOW_DIR)/10_global_route.odb
route: $(FLOW_DIR)/11_route.odb
eco: $(FLOW_DIR)/12_eco.odb
flow: stitch picture check-floorplan

$(FLOW_DIR)/1_floorplan.sha: $(SYNTH_DIR)/fyne_eq.v FORCE
	$(call stamp,$(SYNTH_DIR)/fyne_eq.v $(FLOW_SDC) flow/reset_budget.sdc flow/settings.tcl flow/floorplan.tcl)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sha
	$(call layout_stage,flow/$(SCRIPT_$*).tcl,$(FLOW_DIR)/$*.log)

# The stage-12 ECO, and its limit round where the repair round leaves a net over a limit.
$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/12_eco.sha
	$(call layout_stage,flow/eco.tcl,$(FLOW_DIR)/12_eco.log)
	if ! grep -q "^eco: .*, 0 limit violations after the repair round" $(FLOW_DIR)/12_eco.log \
		&& grep -q "limit violations after the repair round" $(FLOW_DIR)/12_eco.log; then \
		$(call layout_stage,flow/eco_limits.tcl,$(FLOW_DIR)/12_eco_limits.log); \
	fi

define later_stage
$(FLOW_DIR)/$(2).sha: $(FLOW_DIR)/$(1).odb FORCE
	$$(call stamp,$(FLOW_DIR)/$(1).odb $(FLOW_SDC) flow/reset_budget.sdc flow/settings.tcl flow/$(SCRIPT_$(2)).tcl $(EXTRA_$(2)))
endef
EXTRA_6_place := flow/picture_groups.py
EXTRA_12_eco := flow/eco_limits.tcl
$(foreach index,2 3 4 5 6 7 8 9 10 11 12,$(eval $(call later_stage,$(word $(index),x $(STAGES)),$(word $(index),$(STAGES)))))

# EQUIVALENCE OF THE PLACED DESIGN
# The stitched netlist against the RTL, with the scan chains held off and their outputs taken away.
equivalence-placed: $(FLOW_DIR)/8_stitch.odb
	$(call equivalence_check,$(FLOW_DIR)/equivalence,$(LANES),$(FLOW_DIR)/8_stitch.v,$(SYNTH_DIR)/stages,scan_out)

# The stitched netlist against the synthesized one, register by register, and its bad case with one
# gate broken. With the RTL-to-synthesis proof this proves the stitched netlist in minutes, where the
# proof of the stitched netlist against the RTL can take far longer.
.PHONY: equivalence-stitched equivalence-stitched-bad

equivalence-stitched: $(FLOW_DIR)/8_stitch.odb flow/remove_ports.py flow/remove_spare_flops.py
	$(call stitched_equivalence,$(FLOW_DIR)/equivalence_stitched,$(SYNTH_DIR)/fyne_eq.v,$(FLOW_DIR)/8_stitch.v,)

equivalence-stitched-bad: $(FLOW_DIR)/8_stitch.odb flow/remove_ports.py flow/remove_spare_flops.py
	$(call stitched_equivalence,$(FLOW_DIR)/equivalence_stitched_bad,$(SYNTH_DIR)/fyne_eq.v,$(FLOW_DIR)/8_stitch.v,--bad)

# GDS
# The final DEF streamed with the kit's layer map and its cell and SRAM layouts.
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_KLAYOUT := $(KIT)/libs.tech/klayout/tech
LAYOUT_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
gds: $(FLOW_DIR)/filled.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/12_eco.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(FLOW_DIR)/final.def --top fyne_eq \
		--technology $(KIT_KLAYOUT)/sg13g2.lyt --map $(KIT_KLAYOUT)/sg13g2.map \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		$(foreach macro,$(LAYOUT_MACROS),--lef $(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef) \
		--gds $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(LAYOUT_MACROS),--gds $(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds) \
		--out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/gds.log; rm -f $@; exit 1; }

# FILL
# The kit's fill macros on the routed GDS: base fill (Activ, GatPoly) and metal fill (Metal1 to
# Metal5, TopMetal1) in files of their own, so that the metal-only respin merges this base fill
# unchanged. TopMetal2 is the chip's and gets none.
FILL_DIR := $(FLOW_DIR)/fill
.PHONY: base-fill metal-fill fill fill-coupling

base-fill: $(FILL_DIR)/base_fill.gds
metal-fill: $(FILL_DIR)/metal_fill.gds
fill: $(FLOW_DIR)/filled.gds

$(FILL_DIR)/base_fill.gds: $(FLOW_DIR)/final.gds flow/fill.py flow/fill_macro.py
	@mkdir -p $(FILL_DIR)
	$(PYTHON) flow/fill.py base --gds $(FLOW_DIR)/final.gds --out $@ --work $(FILL_DIR)/base --threads 1 \
		> $(FILL_DIR)/base.log 2>&1 || { tail -5 $(FILL_DIR)/base.log; rm -f $@; exit 1; }

$(FILL_DIR)/metal_fill.gds: $(FLOW_DIR)/final.gds flow/fill.py flow/fill_macro.py flow/metal_fill.py
	@mkdir -p $(FILL_DIR)
	$(PYTHON) flow/fill.py metal --gds $(FLOW_DIR)/final.gds --out $@ --work $(FILL_DIR)/metal --threads 5 \
		> $(FILL_DIR)/metal.log 2>&1 || { tail -5 $(FILL_DIR)/metal.log; rm -f $@; exit 1; }

$(FLOW_DIR)/filled.gds: $(FILL_DIR)/base_fill.gds $(FILL_DIR)/metal_fill.gds flow/fill.py flow/metal_fill.py
	$(PYTHON) flow/fill.py merge --gds $(FLOW_DIR)/final.gds --base $(FILL_DIR)/base_fill.gds \
		--metal $(FILL_DIR)/metal_fill.gds --out $@ > $(FILL_DIR)/merge.log 2>&1 \
		|| { tail -5 $(FILL_DIR)/merge.log; rm -f $@; exit 1; }

# The extraction sees no fill, which exists in the GDS alone. This adds the capacitance that the
# metal fill could give each net, taken as grounded, and times the design with the routed
# parasitics and with the fill's added, setup at the slow corner and hold at the fast one:
# $(call fill_coupling,FLOW,STAGE,FILL_GDS,OUT).
define fill_coupling
	@mkdir -p $(4)
	$(PYTHON) scripts/fill_coupling.py --def $(1)/final.def --fill $(3) \
		--spef $(1)/$(2).spef --out $(4)/$(2)_fill.spef \
		--technology $(KIT_KLAYOUT)/sg13g2.lyt --map $(KIT_KLAYOUT)/sg13g2.map \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		$(foreach macro,$(LAYOUT_MACROS),--lef $(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef) | tee $(4)/coupling.log
	FLOW_DIR=$(1) FILL_STAGE=$(2) FILL_LABEL=routed FILL_SPEF=$(1)/$(2).spef \
		$(call layout_stage,scripts/fill_coupling.tcl,$(4)/routed_timing.log)
	FLOW_DIR=$(1) FILL_STAGE=$(2) FILL_LABEL="with fill" FILL_SPEF=$(4)/$(2)_fill.spef \
		$(call layout_stage,scripts/fill_coupling.tcl,$(4)/coupling_timing.log)
	grep -h "^fill coupling: " $(4)/routed_timing.log $(4)/coupling_timing.log | tee -a $(4)/coupling.log
endef

.PHONY: a1-fill-coupling fill-check-bad
fill-coupling: $(FILL_DIR)/metal_fill.gds scripts/fill_coupling.py scripts/fill_coupling.tcl
	$(call fill_coupling,$(FLOW_DIR),12_eco,$(FILL_DIR)/metal_fill.gds,$(FILL_DIR)/coupling)

a1-fill-coupling: $(A1_FILL_DIR)/metal_fill.gds scripts/fill_coupling.py scripts/fill_coupling.tcl
	$(call fill_coupling,$(A1_FLOW_DIR),a1_eco,$(A1_FILL_DIR)/metal_fill.gds,$(A1_FILL_DIR)/coupling)

# The fill's own rule check runs where a fill is merged. Its bad case breaks each rule once in a copy
# of A0's Metal2 fill and passes only when the check names every fault.
fill-check-bad: $(FILL_DIR)/metal_fill.gds flow/fill.py flow/metal_fill.py
	$(PYTHON) flow/fill.py check-bad --gds $(FLOW_DIR)/final.gds --metal $(FILL_DIR)/metal_fill.gds

# DENSITY RUN
# The kit's density rules on both filled layouts: a scratch copy of each level's configuration with
# density on, made here, and sign-off's drc alone with its own output folder. The normal
# configurations keep density out, since TopMetal2 (TM2.c) is the chip's layer.
DENSITY_DIR := $(BUILD)/density
.PHONY: density density-a0 density-a1 density-l4 density-l4-a1

density: density-a0 density-a1 density-l4 density-l4-a1

$(DENSITY_DIR)/%.toml: signoff/%.toml FORCE
	@mkdir -p $(DENSITY_DIR)
	{ echo "# Scratch copy of $< with the kit's density rules, made by make density."; \
	  cat $<; printf '\n[decks]\ndensity = true\n'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	signoff validate $@

density-a0: $(DENSITY_DIR)/fyne_eq.toml $(FLOW_DIR)/filled.gds
	signoff run $< --only drc -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/density_fyne_eq; \
		status=$$?; cp $(BUILD)/signoff/density_fyne_eq/report.json $(DENSITY_DIR)/fyne_eq.report.json 2>/dev/null; exit $$status

density-a1: $(DENSITY_DIR)/fyne_eq_a1.toml $(A1_FLOW_DIR)/filled.gds
	signoff run $< --only drc -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/density_fyne_eq_a1; \
		status=$$?; cp $(BUILD)/signoff/density_fyne_eq_a1/report.json $(DENSITY_DIR)/fyne_eq_a1.report.json 2>/dev/null; exit $$status

density-l4: $(DENSITY_DIR)/fyne_eq_l4.toml
	$(MAKE) l4-gds
	signoff run $< --only drc -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/density_fyne_eq_l4; \
		status=$$?; cp $(BUILD)/signoff/density_fyne_eq_l4/report.json $(DENSITY_DIR)/fyne_eq_l4.report.json 2>/dev/null; exit $$status

density-l4-a1: $(DENSITY_DIR)/fyne_eq_l4_a1.toml
	$(MAKE) l4-a1-gds
	signoff run $< --only drc -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/density_fyne_eq_l4_a1; \
		status=$$?; cp $(BUILD)/signoff/density_fyne_eq_l4_a1/report.json $(DENSITY_DIR)/fyne_eq_l4_a1.report.json 2>/dev/null; exit $$status

# HAND-OFF VIEWS
# GDS with fill, abstract LEF, netlist, a timing view and parasitics for each corner, each corner in
# a session of its own, and the constraints of each mode: $(call hand_off_views,FLOW,STAGE,GDS,DIR).
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
.PHONY: gds views views-a0 views-a1 views-l4 views-level

define hand_off_views
	rm -rf $(4) && mkdir -p $(4)
	cp $(3) $(4)/fyne_eq.gds
	FLOW_DIR=$(1) VIEW_KIND=abstract VIEW_DIR=$(4) VIEW_STAGE=$(2) \
		$(call layout_stage,flow/views.tcl,$(4)/abstract.log)
	$(foreach corner,$(VIEW_CORNERS),FLOW_DIR=$(1) VIEW_KIND=timing VIEW_CORNER=$(corner) VIEW_DIR=$(4) VIEW_STAGE=$(2) \
		$(call layout_stage,flow/views.tcl,$(4)/timing_$(corner).log);)
	$(foreach mode,$(VIEW_MODES),FLOW_DIR=$(1) VIEW_KIND=sdc VIEW_MODE=$(mode) VIEW_DIR=$(4) VIEW_STAGE=$(2) \
		$(call layout_stage,flow/views.tcl,$(4)/sdc_$(mode).log);)
	ls -l $(4)
endef

views: views-a0 views-a1 views-l4 views-l4-a1

views-a0: $(FLOW_DIR)/filled.gds
	$(call hand_off_views,$(FLOW_DIR),12_eco,$(FLOW_DIR)/filled.gds,$(VIEWS_DIR)/fyne_eq)

views-a1: $(A1_FLOW_DIR)/filled.gds
	$(call hand_off_views,$(A1_FLOW_DIR),a1_eco,$(A1_FLOW_DIR)/filled.gds,$(VIEWS_DIR)/$(A1_LEVEL))

# The grade's A1 stepping keeps the grade's outline and pins, so its LEF meets the same frozen table.
views-l4-a1:
	$(MAKE) l4-views-a1
	$(MAKE) l4-a1-check-lef-pins l4-a1-check-lef-pins-bad

views-level: $(FLOW_DIR)/filled.gds
	$(call hand_off_views,$(FLOW_DIR),12_eco,$(FLOW_DIR)/filled.gds,$(VIEWS_DIR)/$(LEVEL))

views-l4:
	$(MAKE) l4-views-level
	$(MAKE) l4-check-lef-pins l4-check-lef-pins-bad

# The grade's LEF against the outline and pin groups frozen in the integration notes and the
# specification, and against its final DEF; the bad case moves the AHB group's last pin by a site.
.PHONY: check-lef-pins check-lef-pins-bad

check_lef_pins = @test "$(LANES)" = 4 || { echo "the frozen pin table is the four-lane grade's"; exit 1; }; \
	$(PYTHON) scripts/check_lef_pins.py $(VIEWS_DIR)/$(LEVEL)/fyne_eq.lef --def $(FLOW_DIR)/final.def

check-lef-pins:
	$(check_lef_pins)

check-lef-pins-bad:
	$(check_lef_pins) --shift irq

a1_check_lef_pins = @test "$(LANES)" = 4 || { echo "the frozen pin table is the four-lane grade's"; exit 1; }; \
	$(PYTHON) scripts/check_lef_pins.py $(VIEWS_DIR)/$(A1_LEVEL)/fyne_eq.lef --def $(A1_FLOW_DIR)/final.def

.PHONY: a1-check-lef-pins a1-check-lef-pins-bad
a1-check-lef-pins:
	$(a1_check_lef_pins)

a1-check-lef-pins-bad:
	$(a1_check_lef_pins) --shift irq

# REVISION A1
# A1 is A0 with the patch in eco/. The tracked sources are copied to $(A1_SRC), the patch is applied
# there, and the copy is synthesized by its own Makefile into $(A1_DIR)/build, so that A0's sources
# and database stay as they are. design.json of the copy names its files from the project's root.
A1_PATCH := eco/fyne_eq_a1.patch
A1_SRC := $(A1_DIR)/src
A1_BUILD := $(CURDIR)/$(A1_DIR)/build
A1_TRACKED = $(shell git ls-files $(A1_COPIED))
A1_COPIED := rtl tb model tests design.json design_l4.json constraints tools flow scripts Makefile
.PHONY: a1 a1-src a1-synth a1-equivalence a1-checks a1-scan-flush a1-reset-x a1-check-spares a1-check-model a1-s-curve a1-carrier-cases

a1: a1-synth a1-gds
a1-src: $(A1_DIR)/design.json
a1-synth: $(A1_BUILD)/synth/lanes$(LANES)/fyne_eq.v

$(A1_DIR)/src.sha: FORCE
	$(call stamp,$(A1_PATCH) $(A1_TRACKED))

$(A1_DIR)/design.json: $(A1_DIR)/src.sha scripts/a1_design.py
	rm -rf $(A1_SRC) && mkdir -p $(A1_SRC)
	git ls-files -z $(A1_COPIED) | xargs -0 cp --parents -t $(A1_SRC)
	cd $(A1_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(A1_PATCH)
	$(PYTHON) scripts/a1_design.py $(A1_SRC)/$(DESIGN) --prefix $(A1_SRC) --out $@

$(A1_BUILD)/synth/lanes$(LANES)/fyne_eq.v: $(A1_DIR)/design.json
	$(MAKE) -C $(A1_SRC) synth BUILD=$(A1_BUILD) LANES=$(LANES)

# The model's self-checks with the A1 switch, the late-slot cases of A1 among them, and the phase
# detector's S-curve of both revisions.
a1-check-model: $(A1_DIR)/design.json
	cd $(A1_SRC) && $(PYTHON) -m model.check_model

# The carrier cases on the patched RTL, which reads A1's expected files.
a1-carrier-cases: $(A1_DIR)/design.json
	$(MAKE) -C $(A1_SRC) carrier-cases BUILD=$(A1_BUILD) DESIGN=$(DESIGN) THREADS=$(THREADS)

a1-s-curve: $(A1_DIR)/design.json
	cd $(A1_SRC) && $(PYTHON) -m model.s_curve

a1-equivalence: a1-synth
	$(MAKE) -C $(A1_SRC) equivalence BUILD=$(A1_BUILD) LANES=$(LANES)

# RELEASED BASE
# The files of a build compared with the hashes in a release record; the bad case adds a byte to a
# copy of the final DEF. The records hold the layouts of the RTL before the carrier and reset mends,
# so these targets pass only on a checkout of that RTL (commit 9737a84). Neither the ECO nor make
# signoff runs them: both steppings are ECOs on the bases built in the same run.
RELEASED_RECORD := runs/release_1_2.rst
RELEASED_FILES = $(patsubst $(BUILD)/%,%,$(SYNTH_DIR)/fyne_eq.v $(FLOW_DIR)/final.def $(FLOW_DIR)/filled.gds)
released_base = $(PYTHON) scripts/check_released.py --record $(RELEASED_RECORD) --build $(BUILD) $(RELEASED_FILES)
.PHONY: released-base released-base-bad released-levels

released-base: $(FLOW_DIR)/filled.gds
	$(released_base)

released-base-bad: $(FLOW_DIR)/filled.gds
	$(released_base) --changed $(patsubst $(BUILD)/%,%,$(FLOW_DIR)/final.def)

released-levels:
	$(PYTHON) scripts/check_released.py --record $(RELEASED_RECORD) --build $(BUILD) \
		synth/lanes3/fyne_eq.v flow/final.def flow/filled.gds \
		a1/build/synth/lanes3/fyne_eq.v a1/flow/final.def a1/flow/filled.gds \
		synth/lanes4/fyne_eq.v l4/flow/final.def l4/flow/filled.gds

# ECO'D NETLIST
# The ECO'd netlist against the synthesized netlist of the patched RTL, register by register. With
# the proof of the patched RTL against that netlist (a1-equivalence) this proves the ECO'd netlist
# equal to the patched RTL. The bad case turns the ECO's ring NOR2 into a NAND2.
.PHONY: a1-equivalence-final a1-equivalence-final-bad
A1_SYNTH_NETLIST = $(A1_BUILD)/synth/lanes$(LANES)/fyne_eq.v

a1-equivalence-final: $(A1_FLOW_DIR)/a1_eco.odb flow/remove_ports.py flow/remove_spare_flops.py
	$(call stitched_equivalence,$(A1_FLOW_DIR)/equivalence_final,$(A1_SYNTH_NETLIST),$(A1_FLOW_DIR)/final.v,)

a1-equivalence-final-bad: $(A1_FLOW_DIR)/a1_eco.odb flow/remove_ports.py flow/remove_spare_flops.py
	$(call stitched_equivalence,$(A1_FLOW_DIR)/equivalence_final_bad,$(A1_SYNTH_NETLIST),$(A1_FLOW_DIR)/final.v,--bad-instance $$(awk '$$1 == "inner_ring" {print $$2}' $(A1_FLOW_DIR)/a1_eco.spares))

# A1 LAYOUT
# The metal-only ECO on A0's routed database, its GDS with A0's base fill and its own metal fill,
# and the comparisons with A0. Every A1 layout file is written under $(A1_FLOW_DIR).
.PHONY: a1-eco a1-gds a1-xor a1-xor-bad check-eco-spares check-eco-spares-bad

a1-eco: $(A1_FLOW_DIR)/a1_eco.odb
a1-gds: $(A1_FLOW_DIR)/filled.gds

$(A1_FLOW_DIR)/a1_eco.odb: $(FLOW_DIR)/12_eco.odb $(FLOW_DIR)/filled.gds flow/a1_eco.tcl flow/a1_wires.py flow/settings.tcl \
		$(FLOW_SDC)
	@mkdir -p $(A1_FLOW_DIR)
	FLOW_DIR=$(A1_FLOW_DIR) A0_FLOW_DIR=$(FLOW_DIR) $(call layout_stage,flow/a1_eco.tcl,$(A1_FLOW_DIR)/a1_eco.log)
	$(PYTHON) flow/a1_wires.py --a0 $(FLOW_DIR)/final.def --a1 $(A1_FLOW_DIR)/final.def \
		--nets $(A1_FLOW_DIR)/a1_eco.nets > $(A1_FLOW_DIR)/a1_wires.log; status=$$?; \
		cat $(A1_FLOW_DIR)/a1_wires.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

$(A1_FLOW_DIR)/final.gds: $(A1_FLOW_DIR)/a1_eco.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(A1_FLOW_DIR)/final.def --top fyne_eq \
		--technology $(KIT_KLAYOUT)/sg13g2.lyt --map $(KIT_KLAYOUT)/sg13g2.map \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		$(foreach macro,$(LAYOUT_MACROS),--lef $(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef) \
		--gds $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(LAYOUT_MACROS),--gds $(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds) \
		--out $@ > $(A1_FLOW_DIR)/gds.log 2>&1 || { tail -5 $(A1_FLOW_DIR)/gds.log; rm -f $@; exit 1; }

$(A1_FILL_DIR)/metal_fill.gds: $(A1_FLOW_DIR)/final.gds flow/fill.py flow/fill_macro.py flow/metal_fill.py
	@mkdir -p $(A1_FILL_DIR)
	$(PYTHON) flow/fill.py metal --gds $(A1_FLOW_DIR)/final.gds --out $@ --work $(A1_FILL_DIR)/metal --threads 5 \
		> $(A1_FILL_DIR)/metal.log 2>&1 || { tail -5 $(A1_FILL_DIR)/metal.log; rm -f $@; exit 1; }

# A0's base fill goes in unchanged, so that the layers below Metal1 stay A0's.
$(A1_FLOW_DIR)/filled.gds: $(FILL_DIR)/base_fill.gds $(A1_FILL_DIR)/metal_fill.gds flow/fill.py flow/metal_fill.py
	$(PYTHON) flow/fill.py merge --gds $(A1_FLOW_DIR)/final.gds --base $(FILL_DIR)/base_fill.gds \
		--metal $(A1_FILL_DIR)/metal_fill.gds --out $@ > $(A1_FILL_DIR)/merge.log 2>&1 \
		|| { tail -5 $(A1_FILL_DIR)/merge.log; rm -f $@; exit 1; }

a1-xor: $(A1_FLOW_DIR)/filled.gds $(FLOW_DIR)/filled.gds flow/a1_xor.py
	$(PYTHON) flow/a1_xor.py --a0 $(FLOW_DIR)/filled.gds --a1 $(A1_FLOW_DIR)/filled.gds --threads 4 \
		> $(A1_FLOW_DIR)/a1_xor.log; status=$$?; cat $(A1_FLOW_DIR)/a1_xor.log; exit $$status

# The bad case compares A0's filled GDS with its unfilled one, whose missing base fill must fail.
a1-xor-bad: $(FLOW_DIR)/filled.gds $(FLOW_DIR)/final.gds flow/a1_xor.py
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) flow/a1_xor.py --a0 $(FLOW_DIR)/filled.gds --a1 $(FLOW_DIR)/final.gds --threads 4 \
		> $(CHECKS_DIR)/a1_xor_bad.log; status=$$?; tail -2 $(CHECKS_DIR)/a1_xor_bad.log; \
	if [ $$status -eq 1 ] && grep -q "^A1 XOR FAIL: layers below Metal1 differ: .*Activ" $(CHECKS_DIR)/a1_xor_bad.log; \
	then echo "A1 XOR BAD CASE PASS: missing base fill fails the comparison"; \
	else echo "A1 XOR BAD CASE FAIL: the comparison did not fail on missing base fill"; exit 1; fi

check-eco-spares: $(A1_FLOW_DIR)/a1_eco.odb
	$(PYTHON) scripts/check_eco_spares.py --a0 $(FLOW_DIR)/final.def --a1 $(A1_FLOW_DIR)/final.def

check-eco-spares-bad: $(A1_FLOW_DIR)/a1_eco.odb
	$(PYTHON) scripts/check_eco_spares.py --a0 $(FLOW_DIR)/final.def --a1 $(A1_FLOW_DIR)/final.def \
		--moved-cell --build $(CHECKS_DIR)/eco_spares

# A1 OWN CHECKS
# The same checks as A0's on A1's layout and patched RTL, the model's self-checks with the A1
# switch, the spare budget of the patch and the comparison of the layers below Metal1 with A0.
a1-checks: a1-check-model a1-scan-flush a1-scan-flush-broken a1-reset-x a1-reset-x-bad a1-check-spares a1-check-spares-bad \
	check-eco-spares check-eco-spares-bad a1-xor a1-xor-bad a1-equivalence a1-equivalence-final a1-equivalence-final-bad

a1-scan-flush: $(A1_FLOW_DIR)/a1_eco.odb
	$(PYTHON) scripts/scan_flush.py --def $(A1_FLOW_DIR)/final.def --build $(CHECKS_DIR)/a1_scan --threads $(CHECK_THREADS)

a1-scan-flush-broken: $(A1_FLOW_DIR)/a1_eco.odb
	$(PYTHON) scripts/scan_flush.py --def $(A1_FLOW_DIR)/final.def --build $(CHECKS_DIR)/a1_scan_broken \
		--threads $(CHECK_THREADS) --broken

a1-reset-x: $(A1_DIR)/design.json
	$(MAKE) -C $(A1_SRC) reset-x BUILD=$(A1_BUILD) LANES=$(LANES) DESIGN=$(DESIGN)

a1-reset-x-bad: $(A1_DIR)/design.json
	$(MAKE) -C $(A1_SRC) reset-x-bad BUILD=$(A1_BUILD) LANES=$(LANES) DESIGN=$(DESIGN)

a1-check-spares: $(A1_FLOW_DIR)/a1_eco.odb
	$(PYTHON) scripts/check_spares.py $(A1_FLOW_DIR)/final.def

a1-check-spares-bad: $(A1_FLOW_DIR)/a1_eco.odb
	$(PYTHON) scripts/check_spares.py $(A1_FLOW_DIR)/final.def --build $(CHECKS_DIR)/a1_spares --remove-group
	$(PYTHON) scripts/check_spares.py $(A1_FLOW_DIR)/final.def --build $(CHECKS_DIR)/a1_spares --own-leaf

# STRICTER ANTENNA DECK
# The kit's antenna deck without diode credit, on A0's and A1's filled layouts (strict-antenna-l4 for
# the grade's), and its bad case (an inverter with a long input wire). The sign-off's own antenna check runs the kit's deck as it is.
.PHONY: strict-antenna strict-antenna-bad strict-antenna-l4 strict-antenna-level strict-antenna-l4-a1 strict-antenna-a1

strict-antenna: strict-antenna-bad $(FLOW_DIR)/filled.gds $(A1_FLOW_DIR)/filled.gds scripts/strict_antenna.py
	$(PYTHON) scripts/strict_antenna.py --gds $(FLOW_DIR)/filled.gds --work $(CHECKS_DIR)/antenna_a0 --threads 4
	$(PYTHON) scripts/strict_antenna.py --gds $(A1_FLOW_DIR)/filled.gds --work $(CHECKS_DIR)/antenna_a1 --threads 4

strict-antenna-l4:
	$(MAKE) l4-strict-antenna-level

strict-antenna-l4-a1:
	$(MAKE) l4-strict-antenna-a1

strict-antenna-a1: $(A1_FLOW_DIR)/filled.gds scripts/strict_antenna.py
	$(PYTHON) scripts/strict_antenna.py --gds $(A1_FLOW_DIR)/filled.gds --work $(CHECKS_DIR)/antenna_a1 --threads 4

strict-antenna-level: $(FLOW_DIR)/filled.gds scripts/strict_antenna.py
	$(PYTHON) scripts/strict_antenna.py --gds $(FLOW_DIR)/filled.gds --work $(CHECKS_DIR)/antenna --threads 4

strict-antenna-bad: scripts/strict_antenna.py
	$(PYTHON) scripts/strict_antenna.py --bad --work $(CHECKS_DIR)/antenna_bad --threads 2

# SIGN-OFF
# From a clean checkout: synthesis and the flow to GDS of A0 and the grade, A1 and the grade's A1
# stepping from their bases' databases, every check of the sign-off command on each level in all
# modes and corners, and each level's floorplan and own checks. The sign-off runs go one at a time,
# with the next layouts and the last level's own checks beside them (scripts/signoff_levels.sh).
# Every part runs, and the target fails if any part failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_THREADS := 8
SIGNOFF_ARGS ?=
L4_SIGNOFF_ARGS ?=
L4_A1_SIGNOFF_ARGS ?=
L4_A1_CHECKS := l4-a1-late-slot l4-a1-late-slot-bad l4-a1-late-slot-netlists l4-a1-late-slot-netlists-bad
OWN_CHECKS := own-checks
.PHONY: signoff layout-picture

signoff:
	MAKE="$(MAKE)" SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" L4_SIGNOFF_ARGS="$(L4_SIGNOFF_ARGS)" \
		L4_A1_SIGNOFF_ARGS="$(L4_A1_SIGNOFF_ARGS)" OWN_CHECKS="$(OWN_CHECKS)" L4_A1_CHECKS="$(L4_A1_CHECKS)" \
		SIGNOFF_LOGS=$(BUILD)/signoff/logs bash scripts/signoff_levels.sh

# FEED POINTS
# The static drop check's feed points: the crossings of the chip's TopMetal2 straps in the
# integration notes with the routed TopMetal1 straps of the same net.
.PHONY: power-sources power-sources-bad

POWER_TABLE := Chip TopMetal2 straps

power-sources: $(FLOW_DIR)/12_eco.odb
	$(PYTHON) scripts/power_sources.py --def $(FLOW_DIR)/final.def --notes doc/integration.rst \
		--table "$(POWER_TABLE)" --out signoff/$(LEVEL).power.toml

power-sources-bad: $(FLOW_DIR)/12_eco.odb
	$(PYTHON) scripts/power_sources.py --def $(FLOW_DIR)/final.def \
		--notes tests/cases/power_sources_off_strap.rst --table "$(POWER_TABLE)" --expect-miss

# PICTURE
# The placed design for the flow's own look, the routed one for the documents, and A1's ECO nets
# with the spare cells and A0 cells on them.
layout-picture: doc/layout.png doc/layout_a1_eco.png doc/fill_detail.png doc/layout_levels.png doc/layout_l4_a1_eco.png

# A 60 x 30 um detail of A0's filled GDS, Metal1 above Metal2: drawn metal grey, fill orange.
FILL_PICTURE_WINDOW := 600,500,660,530
doc/fill_detail.png: $(FLOW_DIR)/filled.gds flow/picture_fill.py
	@mkdir -p $(FLOW_DIR)/picture
	$(foreach layer,Metal1 Metal2,QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_fill.py \
		-rd gds=$(FLOW_DIR)/filled.gds -rd png=$(FLOW_DIR)/picture/fill_$(layer).png -rd layer=$(layer) \
		-rd window=$(FILL_PICTURE_WINDOW) > $(FLOW_DIR)/picture/fill_$(layer).log 2>&1 || exit 1;)
	convert $(FLOW_DIR)/picture/fill_Metal1.png $(FLOW_DIR)/picture/fill_Metal2.png -append -colors 16 PNG8:$@

doc/layout_a1_eco.png: $(A1_FLOW_DIR)/a1_eco.odb flow/picture_a1.tcl
	$(MAKE) a1-eco-picture A1_PICTURE=$@

# The grade's ECO nets, at the width of the grade's picture.
doc/layout_l4_a1_eco.png: FORCE
	$(MAKE) l4-a1-eco-picture A1_PICTURE=$@ A1_PICTURE_WIDTH=970

A1_PICTURE_WIDTH := 900
.PHONY: a1-eco-picture
a1-eco-picture: $(A1_FLOW_DIR)/a1_eco.odb flow/picture_a1.tcl
	FLOW_DIR=$(A1_FLOW_DIR) PICTURE_DEF=$(A1_FLOW_DIR)/final.def PICTURE_NETS=$(A1_FLOW_DIR)/a1_eco.nets \
		PICTURE_PNG=$(A1_PICTURE) PICTURE_WIDTH=$(A1_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -threads 4 -no_splash flow/picture_a1.tcl > $(A1_FLOW_DIR)/picture.log 2>&1 \
		|| { tail -5 $(A1_FLOW_DIR)/picture.log; exit 1; }
	convert $(A1_PICTURE) -colors 16 PNG8:$(A1_PICTURE)

doc/layout.png: $(FLOW_DIR)/12_eco.odb flow/picture.tcl flow/picture_groups.py
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=900 PYTHON=$(PYTHON) QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -threads 4 -no_splash flow/picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1
	convert $@ -colors 16 PNG8:$@

# The four-lane grade at the scale of A0's picture, its width in proportion to the die's, and both
# levels in one picture, A0 above.
.PHONY: routed-picture
ROUTED_PICTURE := doc/layout.png
PICTURE_WIDTH := 900

routed-picture: $(FLOW_DIR)/12_eco.odb flow/picture.tcl flow/picture_groups.py
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(ROUTED_PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) PYTHON=$(PYTHON) \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit -threads 4 -no_splash flow/picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1
	convert $(ROUTED_PICTURE) -colors 16 PNG8:$(ROUTED_PICTURE)

doc/layout_l4.png: FORCE
	$(MAKE) l4-routed-picture ROUTED_PICTURE=$@ PICTURE_WIDTH=970

doc/layout_levels.png: doc/layout.png doc/layout_l4.png
	convert doc/layout.png doc/layout_l4.png -background black -append PNG8:$@

picture: $(FLOW_DIR)/fyne_eq.png

$(FLOW_DIR)/fyne_eq.png: $(FLOW_DIR)/8_stitch.odb flow/picture.tcl flow/picture_groups.py
	PICTURE_DEF=$(FLOW_DIR)/8_stitch.def PICTURE_PNG=$@ PYTHON=$(PYTHON) QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -threads 4 -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# RELEASED NETLISTS
# The define that sets the four-lane grade must leave A0's and A1's netlists as they were: the
# release commit and this checkout's commit are cloned side by side and both levels synthesized in
# each, with one thread count, and the netlists must be byte-equal.
RELEASE_COMMIT := 93028c3
RELEASE_DIR := $(BUILD)/released_netlists
.PHONY: released-netlists

released-netlists:
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@set -e; for commit in $(RELEASE_COMMIT) $$(git rev-parse --short HEAD); do \
		mkdir -p $(RELEASE_DIR)/$$commit/build; \
		git clone -q $(CURDIR) $(RELEASE_DIR)/$$commit/src; \
		git -C $(RELEASE_DIR)/$$commit/src checkout -q $$commit; \
		ln -s $(abspath $(RELEASE_DIR))/$$commit/build $(RELEASE_DIR)/$$commit/src/build; \
		echo "synthesizing A0 and A1 of $$commit"; \
		$(MAKE) -C $(RELEASE_DIR)/$$commit/src synth a1-synth THREADS=$(THREADS) > $(RELEASE_DIR)/$$commit.log 2>&1 \
			|| { tail -5 $(RELEASE_DIR)/$$commit.log; exit 1; }; \
	done; \
	head=$$(git rev-parse --short HEAD); \
	for netlist in synth/lanes3/fyne_eq.v a1/build/synth/lanes3/fyne_eq.v; do \
		cmp $(RELEASE_DIR)/$(RELEASE_COMMIT)/build/$$netlist $(RELEASE_DIR)/$$head/build/$$netlist; \
		echo "byte-equal: $$netlist of $(RELEASE_COMMIT) and $$head"; \
	done

# FOUR-LANE SPEED GRADE
# fyne_eq_l4 is A0's RTL at four lanes with a layout of its own, made by the same stages, checks
# and fill. l4-TARGET makes TARGET for it (make l4-gds, make l4-check-floorplan, make l4-own-checks),
# with its synthesis in $(BUILD)/synth/lanes4 and every other file under $(L4_DIR).
L4_SETTINGS := LANES=4 LEVEL=fyne_eq_l4 DESIGN=design_l4.json FLOW_DIR=$(L4_DIR)/flow \
	CHECKS_DIR=$(L4_DIR)/checks 'POWER_TABLE=Chip TopMetal2 straps of the four-lane grade' \
	A1_DIR=$(BUILD)/l4_a1 A1_LEVEL=fyne_eq_l4_a1

l4-%: FORCE
	$(MAKE) $* $(L4_SETTINGS)

# FOUR-LANE LATE SLOTS
# The four-lane bench of late slots and window writes to active taps, in Verilator and in the
# four-state simulator, then its bad cases, which it must fail.
.PHONY: late-slot late-slot-bad

late-slot:
	$(PYTHON) tests/four_lane/run_late_slot.py --build $(BUILD)/four_lane
	$(PYTHON) tests/four_lane/run_late_slot.py --build $(BUILD)/four_lane \
		--simulate '$(call simulate,{list},{top},1)'

late-slot-bad:
	$(PYTHON) tests/four_lane/run_late_slot.py --build $(BUILD)/four_lane --bad

# The same bench on the grade's netlists (synth, final or both) with the kit's cell and SRAM
# models, then on a copy of each with one broken gate in a lane's tap path: make l4-late-slot-netlists.
LATE_SLOT_NETLISTS ?= synth final
late_slot_netlist_synth := $(SYNTH_DIR)/fyne_eq.v
late_slot_netlist_final := $(FLOW_DIR)/final.v
late_slot_netlists = $(BUILD)/four_lane $(foreach name,$(LATE_SLOT_NETLISTS),--netlist $(name)=$(late_slot_netlist_$(name))) \
	--simulate '$(simulate_netlist)' --simulate-random '$(simulate_netlist_random)'
.PHONY: late-slot-netlists late-slot-netlists-bad

late-slot-netlists: $(if $(filter synth,$(LATE_SLOT_NETLISTS)),$(SYNTH_DIR)/fyne_eq.v) $(if $(filter final,$(LATE_SLOT_NETLISTS)),$(FLOW_DIR)/12_eco.odb)
	@test "$(LANES)" = 4 || { echo "the late-slot bench needs four lanes: make l4-late-slot-netlists"; exit 1; }
	$(PYTHON) tests/four_lane/run_late_slot.py --build $(late_slot_netlists)

late-slot-netlists-bad: $(if $(filter synth,$(LATE_SLOT_NETLISTS)),$(SYNTH_DIR)/fyne_eq.v) $(if $(filter final,$(LATE_SLOT_NETLISTS)),$(FLOW_DIR)/12_eco.odb)
	@test "$(LANES)" = 4 || { echo "the late-slot bench needs four lanes: make l4-late-slot-netlists-bad"; exit 1; }
	$(PYTHON) tests/four_lane/run_late_slot.py --bad --build $(late_slot_netlists)

# AHB SLAVE PLACEMENT
# Where the unfenced AHB slave's and crossings' registers lie in the grade's final DEF, against the
# area under TB2 and the south-middle, and each AHB pin's nearest and farthest register along x plus y.
.PHONY: ahb-placement

ahb-placement: $(FLOW_DIR)/12_eco.odb scripts/ahb_placement.py
	@test "$(LANES)" = 4 || { echo "the regions are the four-lane grade's: make l4-ahb-placement"; exit 1; }
	$(PYTHON) scripts/ahb_placement.py $(FLOW_DIR)/final.def --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
		--under 36.48 0 739.31 340.20 --middle 739.31 0 1383.84 153.78 | tee $(FLOW_DIR)/ahb_placement.txt

# CONGESTION MAP
# The global router's congestion on the clock-tree placement, in a picture and in bands along the
# south edge and the SRAMs' pin edges. The four-lane grade's map is kept in doc/.
.PHONY: congestion-map

congestion-map: $(FLOW_DIR)/9_cts.odb flow/picture_congestion.tcl scripts/congestion_bands.py
	PICTURE_DEF=$(FLOW_DIR)/9_cts.def PICTURE_PNG=$(FLOW_DIR)/congestion.png PICTURE_CSV=$(FLOW_DIR)/congestion.csv \
		PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -gui -exit -threads 4 -no_splash \
		flow/picture_congestion.tcl > $(FLOW_DIR)/congestion.log 2>&1 || { tail -5 $(FLOW_DIR)/congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_bands.py --map $(FLOW_DIR)/congestion.csv --def $(FLOW_DIR)/9_cts.def \
		$(foreach macro,$(LAYOUT_MACROS),--lef $(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef) | tee $(FLOW_DIR)/congestion_bands.txt

doc/congestion_l4.png: FORCE
	$(MAKE) l4-congestion-map
	convert $(L4_DIR)/flow/congestion.png -colors 32 PNG8:$@

# CHECKS
# The placed layout against the floorplan and scan targets. Each case in tests/cases names the
# checks that it must fail, and passes only when they do.
check-floorplan: $(FLOW_DIR)/8_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(FLOW_DIR)/8_stitch.def
	@for case in tests/cases/floorplan_*.def; do echo "$$case:"; \
		$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --quiet $$case || exit 1; \
	done
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --quiet --pin-under-macro $(FLOW_DIR)/8_stitch.def

# DATAPATH UNIT BENCH
# Lint of the datapath units at both lane counts, then the unit bench in Verilator and in the
# four-state simulator.
.PHONY: unit-datapath

unit-datapath:
	$(PYTHON) tests/unit/datapath/run_datapath.py --build $(BUILD)/datapath/unit
	$(PYTHON) tests/unit/datapath/run_datapath.py --build $(BUILD)/datapath/unit \
		--simulate '$(call simulate,{list},{top},1)'

# CLEAN
clean-flow:
	rm -rf $(FLOW_DIR)/[0-9]*_* $(FLOW_DIR)/final.* $(FLOW_DIR)/fill $(FLOW_DIR)/filled.gds $(FLOW_DIR)/*.png $(FLOW_DIR)/*.log $(FLOW_DIR)/scan_chains.txt \
		$(FLOW_DIR)/equivalence $(VIEWS_DIR)

# MODEL AND CASES
# Stimulus and expected symbols in tests/cases come from the bit-exact model.
.PHONY: cases check-model

cases:
	$(PYTHON) -m model.make_cases
	$(PYTHON) -m model.late_slot

check-model:
	$(PYTHON) -m model.check_model
	$(PYTHON) -m model.late_slot --check

# CARRIER CASES
# The top-level testbench on the RTL with the cases behind the model's carrier checks (the loop at
# its reset gains on a clean carrier, the FLL with the loop on), and on copies of the RTL with each
# mend taken back, which must fail.
.PHONY: carrier-cases carrier-cases-bad

carrier-cases:
	$(PYTHON) tests/carrier/run_carrier_cases.py --design $(DESIGN) --build $(BUILD)/carrier_cases --threads $(THREADS)

carrier-cases-bad:
	$(PYTHON) tests/carrier/run_carrier_cases.py --design $(DESIGN) --build $(BUILD)/carrier_cases --threads $(THREADS) --bad

# UNIT TESTS
# The carrier units: lint, then the unit benches against their slot model in Verilator and in the
# four-state simulator.
CARRIER_UNITS := eq_nco eq_rotator eq_slicer eq_error eq_phase_detector eq_loop_filter eq_lock_monitor \
	eq_pilot_buffer eq_fll
CARRIER_SRAM_MODELS := $(KIT_SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
.PHONY: unit-carrier unit-carrier-bad

unit-carrier:
	@set -e; for unit in $(CARRIER_UNITS); do \
		extra=""; if [ $$unit = eq_fll ]; then extra=rtl/eq_pilot_buffer.sv; fi; \
		verilator --lint-only -Wall --top-module $$unit -DFUNCTIONAL tests/unit/carrier/lint.vlt \
			rtl/$$unit.sv $$extra rtl/eq_clock_gate.sv tests/models/sg13g2_slgcp_1.sv $(CARRIER_SRAM_MODELS); \
		echo "lint $$unit: clean"; \
	done
	$(PYTHON) tests/unit/carrier/run_carrier.py
	$(PYTHON) tests/unit/carrier/run_carrier.py --simulate '$(call simulate,{list},{top},1)'

# Each bad case takes one rule of the carrier loop back to its earlier form in a copy of the sources,
# and the unit bench must fail on every one.
unit-carrier-bad:
	$(PYTHON) tests/unit/carrier/run_carrier.py --bad

# CONTINUOUS INTEGRATION
# The README's test command: on every level the function checks and the early sign-off, and where
# the level is placed, synthesis, the flow through stitching, the floorplan check and equivalence.
# The levels run side by side, each step with its own thread count and log under build/ci.
.PHONY: ci

ci:
	bash scripts/ci_steps.sh

# OWN CHECKS
# Scan flush of the latest stage's netlist, the four-state reset check of the RTL, the spare
# groups' area, reach, chains, clocks and leaves, the feed points of the drop check, and the
# resets of the flops behind the SRAM inputs. Each bad case must fail its check, and passes when it
# does. The layout checks read the latest stage in $(FLOW_DIR), so run them after the flow.
include tools/checks.mk

CHECK_THREADS := 4
.PHONY: own-checks scan-flush scan-flush-broken reset-x reset-x-bad check-spares check-spares-bad \
	sram-reset-paths sram-reset-paths-bad

own-checks: scan-flush scan-flush-broken reset-x reset-x-bad check-spares check-spares-bad power-sources-bad fill-check-bad \
	sram-reset-paths sram-reset-paths-bad reset-assertion-timing reset-assertion-timing-bad

scan-flush:
	$(PYTHON) scripts/scan_flush.py --flow $(FLOW_DIR) --build $(CHECKS_DIR)/scan --threads $(CHECK_THREADS)

scan-flush-broken:
	$(PYTHON) scripts/scan_flush.py --flow $(FLOW_DIR) --build $(CHECKS_DIR)/scan_broken --threads $(CHECK_THREADS) --broken

reset-x:
	$(PYTHON) scripts/reset_x_check.py --design $(DESIGN) --build $(CHECKS_DIR)/reset_x --simulate '$(reset_x_simulate)'

reset-x-bad:
	$(PYTHON) scripts/reset_x_check.py --design $(DESIGN) --build $(CHECKS_DIR)/reset_x_bad --simulate '$(reset_x_simulate)' --bad
	$(PYTHON) scripts/reset_x_check.py --design $(DESIGN) --build $(CHECKS_DIR)/reset_x_bad_sram --simulate '$(reset_x_simulate)' --bad-sram

# SRAM INPUTS AGAINST THE MODEM RESET
# Every flop behind an SRAM input, at both lane counts, must take a reset that changes only at mclk
# edges. The bad case checks the RTL of release 1.3, whose lanes and FLL took the asynchronously
# asserted reset, and passes only when the check fails with those paths listed.
SRAM_RESET_DESIGNS := design.json design_l4.json
SRAM_RESET_RELEASE := d07b927
SRAM_RESET_PATHS = $(PYTHON) scripts/sram_reset_paths.py $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
	$(foreach design,$(SRAM_RESET_DESIGNS),--design $(design))
SRAM_RESET_EXPECTED := 'g_lane[0].u_lane.window_addr_held:g_lane[0].u_lane.bank.memory:A_ADDR' \
	'g_lane[0].u_lane.write_index:g_lane[0].u_lane.bank.memory:A_ADDR' \
	'g_lane[3].u_lane.window_pending:g_lane[3].u_lane.bank.memory:A_MEN' \
	'u_fll.window_buffer:u_fll.buffers[0].pilot_buffer.memory:A_MEN' \
	'u_fll.window_address:u_fll.buffers[1].pilot_buffer.memory:A_ADDR'

sram-reset-paths:
	$(SRAM_RESET_PATHS) --build $(CHECKS_DIR)/sram_reset_paths

sram-reset-paths-bad:
	rm -rf $(CHECKS_DIR)/sram_reset_paths_bad
	mkdir -p $(CHECKS_DIR)/sram_reset_paths_bad/release
	git archive -o $(CHECKS_DIR)/sram_reset_paths_bad/release.tar $(SRAM_RESET_RELEASE) rtl $(SRAM_RESET_DESIGNS)
	tar -xf $(CHECKS_DIR)/sram_reset_paths_bad/release.tar -C $(CHECKS_DIR)/sram_reset_paths_bad/release
	$(SRAM_RESET_PATHS) --root $(CHECKS_DIR)/sram_reset_paths_bad/release --build $(CHECKS_DIR)/sram_reset_paths_bad \
		$(foreach path,$(SRAM_RESET_EXPECTED),--expect $(path))

# RESET ASSERTION TIMING
# From the modem reset synchronizer's last stage: setup into every SRAM memory enable through its
# gate, with the clear arcs off, and hold through the clear arcs of the flops that it resets into
# every SRAM input. RESET_TIMING_NETLIST and RESET_TIMING_SDC give the design and
# RESET_TIMING_SPEF the stem of its parasitics (STEM_slow.spef and STEM_fast.spef), by default the
# latest routed stage; an empty stem times the netlist without wires and with ideal clocks. The bad
# case leaves the clear arcs off and passes only when it then finds no path at all.
RESET_TIMING_NETLIST ?= $(FLOW_DIR)/final.v
RESET_TIMING_SDC ?= $(FLOW_SDC)
RESET_TIMING_SPEF ?= $(patsubst %_slow.spef,%,$(firstword $(shell ls -t $(FLOW_DIR)/12_eco_slow.spef \
	$(FLOW_DIR)/11_route_slow.spef 2>/dev/null)))
RESET_TIMING_LOGS := $(CHECKS_DIR)/reset_timing
reset_timing = mkdir -p $(RESET_TIMING_LOGS) && RESET_TIMING_NETLIST=$(RESET_TIMING_NETLIST) \
	RESET_TIMING_SDC=$(RESET_TIMING_SDC) RESET_TIMING_SPEF=$(RESET_TIMING_SPEF) RESET_TIMING_CLEAR_ARCS=$(1) \
	RESET_TIMING_PART=$(3) sta -no_splash -threads $(CHECK_THREADS) -exit flow/reset_timing.tcl > $(RESET_TIMING_LOGS)/$(2).log 2>&1
reset_timing_summary = grep -E "^(from|hold|memory enable|RESET TIMING)" $(RESET_TIMING_LOGS)/$(1).log
.PHONY: reset-assertion-timing reset-assertion-timing-bad

reset-assertion-timing: $(RESET_TIMING_NETLIST)
	@status=0; $(call reset_timing,0,gating,gating) || status=$$?; \
		$(call reset_timing_summary,gating) || tail -20 $(RESET_TIMING_LOGS)/gating.log; \
		$(call reset_timing,1,clear_arcs,hold) || status=$$?; \
		$(call reset_timing_summary,clear_arcs) || tail -20 $(RESET_TIMING_LOGS)/clear_arcs.log; exit $$status

reset-assertion-timing-bad: $(RESET_TIMING_NETLIST)
	@status=0; $(call reset_timing,0,no_clear_arcs,hold) || status=$$?; \
		$(call reset_timing_summary,no_clear_arcs) || tail -20 $(RESET_TIMING_LOGS)/no_clear_arcs.log; \
		if [ $$status -ne 0 ] && [ $$(grep -c ": no path through the clear arcs$$" $(RESET_TIMING_LOGS)/no_clear_arcs.log) -eq 2 ]; then \
			echo "RESET TIMING BAD CASE PASS: without the clear arcs no path reaches an SRAM address or data pin"; \
		else echo "RESET TIMING BAD CASE FAIL: exit $$status, paths found without the clear arcs"; exit 1; fi

check-spares:
	$(PYTHON) scripts/check_spares.py --flow $(FLOW_DIR)

check-spares-bad:
	$(PYTHON) scripts/check_spares.py --flow $(FLOW_DIR) --build $(CHECKS_DIR)/spares --remove-group
	$(PYTHON) scripts/check_spares.py --flow $(FLOW_DIR) --build $(CHECKS_DIR)/spares --own-leaf

# GRADE'S A1 LATE SLOTS
# The late-slot bench of the four-lane A1 copy, whose script, bench and cases come from the patch:
# the patched RTL in Verilator and in the four-state simulator, its bad cases, then the synthesized
# and the ECO'd netlist. The netlist bad cases break the gate that joins the ring's compares: in the
# synthesized netlist the gate on input A of pd_enable's D gate, in the ECO'd netlist the spare that
# the ECO wired as inner_ring.
L4_A1_DIR := $(BUILD)/l4_a1
L4_A1_NETLIST_JOBS ?= 4
L4_A1_LATE_SLOT = $(PYTHON) $(L4_A1_DIR)/src/tests/four_lane/run_late_slot.py --build $(CURDIR)/$(L4_A1_DIR)/four_lane
L4_A1_LATE_SLOT_NETLISTS ?= synth final
l4_a1_netlist_synth := $(L4_A1_DIR)/build/synth/lanes4/fyne_eq.v
l4_a1_netlist_final := $(L4_A1_DIR)/flow/final.v
l4_a1_ring_gate_synth := 'synth=\u_phase_detector.pd_enable$$_DFF_PP0_/D/A'
l4_a1_ring_gate_final := final=$$(awk '$$1 == "inner_ring" {print $$2}' $(L4_A1_DIR)/flow/a1_eco.spares)
L4_A1_NETLISTS = $(foreach name,$(L4_A1_LATE_SLOT_NETLISTS),--netlist $(name)=$(l4_a1_netlist_$(name))) \
	--simulate '$(simulate_netlist)' --simulate-random '$(simulate_netlist_random)'
L4_A1_RING_GATES = $(foreach name,$(L4_A1_LATE_SLOT_NETLISTS),--broken-gate $(l4_a1_ring_gate_$(name)))
L4_A1_NETLIST_BUILDS = l4-a1-synth $(if $(filter final,$(L4_A1_LATE_SLOT_NETLISTS)),l4-a1-eco)
.PHONY: l4-a1-late-slot l4-a1-late-slot-bad l4-a1-late-slot-netlists l4-a1-late-slot-netlists-bad

l4-a1-late-slot:
	$(MAKE) l4-a1-src
	$(L4_A1_LATE_SLOT)
	$(L4_A1_LATE_SLOT) --simulate '$(call simulate,{list},{top},1)'

l4-a1-late-slot-bad:
	$(MAKE) l4-a1-src
	$(L4_A1_LATE_SLOT) --bad

l4-a1-late-slot-netlists:
	$(MAKE) $(L4_A1_NETLIST_BUILDS)
	$(L4_A1_LATE_SLOT) $(L4_A1_NETLISTS) --jobs $(L4_A1_NETLIST_JOBS)

l4-a1-late-slot-netlists-bad:
	$(MAKE) $(L4_A1_NETLIST_BUILDS)
	$(L4_A1_LATE_SLOT) --bad $(L4_A1_NETLISTS) $(L4_A1_RING_GATES)
