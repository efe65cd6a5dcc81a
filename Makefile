# Taffrail-RRE physical flow

THREADS ?= 8

TILE := build/rre_tile
TOP := build/rre_top
RTL := rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
COMMON := flow/common.tcl

# Constraints, with what they source
TILE_SDC := constraints/rre_tile.func.sdc
TOP_SDC := constraints/rre_top.func.sdc
TILE_CONSTRAINTS := $(TILE_SDC) $(wildcard constraints/rre_tile.*.sdc) /opt/signoff/sdc.tcl
TOP_CONSTRAINTS := $(TOP_SDC) $(wildcard constraints/rre_top.*.sdc) constraints/rre_top.reference.tcl /opt/signoff/sdc.tcl

# Kit views that the GDS stream reads
PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

YOSYS := yosys -q
OPENROAD := openroad -no_init -exit
# Wall time in seconds and peak memory in kB of each stage, beside its log
TIMED := /usr/bin/time -f "%e %M" -o
TOOLS := $(shell yosys -V; openroad -version)
TILE_ENV := DESIGN=rre_tile OUT=$(TILE) THREADS=$(THREADS) SDC=$(TILE_SDC)
TOP_VIEWS := $(TILE)/rre_tile.lef $(TILE)/rre_tile_ss.lib $(TILE)/rre_tile_tt.lib $(TILE)/rre_tile_ff.lib
TOP_ENV := DESIGN=rre_top OUT=$(TOP) TILE_OUT=$(TILE) THREADS=$(THREADS) SDC=$(TOP_SDC)

.DELETE_ON_ERROR:
.PHONY: FORCE ci clean check-floorplan \
  tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-cts tile-grt tile-route tile-eco \
  tile-final tile-gds tile-abstract \
  top-synth top-floorplan top-pdn top-gpl top-place top-cts top-grt top-route top-eco top-final top-gds signoff \
  signoff-part-rre_tile signoff-part-rre_top signoff-part-own-checks

# The checkout is laid anew each session while build/ stays, so a stage follows
# the content of its inputs, not their dates: each stage depends on a stamp of
# their hashes, which is rewritten only when one of them changes.
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOLS) threads $(THREADS)"; } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-gpl: $(TILE)/4_1_gpl.odb
tile-place: $(TILE)/4_place.odb
tile-cts: $(TILE)/5_cts.odb
tile-grt: $(TILE)/6_1_grt.odb
tile-route: $(TILE)/6_route.odb
tile-eco: $(TILE)/6_eco.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-abstract: $(TILE)/rre_tile.lef $(TILE)/rre_tile_ss.lib $(TILE)/rre_tile_ff.lib $(TILE)/rre_tile_tt.lib

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-gpl: $(TOP)/4_1_gpl.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/6_1_grt.odb
top-route: $(TOP)/6_route.odb
top-eco: $(TOP)/6_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

# Tile
$(TILE)/1_synth.sha: flow/synth.tcl $(COMMON) $(RTL) FORCE
	$(stamp)
$(TILE)/1_synth.v: $(TILE)/1_synth.sha
	DESIGN=rre_tile OUT=$(TILE) RTL="$(RTL)" $(TIMED) $(TILE)/logs/1_synth.time $(YOSYS) -l $(TILE)/logs/1_synth.log -c flow/synth.tcl

$(TILE)/2_floorplan.sha: flow/floorplan_tile.tcl flow/scan.tcl $(COMMON) $(TILE)/1_synth.v $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.sha
	$(TILE_ENV) $(TIMED) $(TILE)/logs/2_floorplan.time $(OPENROAD) -log $(TILE)/logs/2_floorplan.log flow/floorplan_tile.tcl

$(TILE)/3_pdn.sha: flow/pdn_tile.tcl $(COMMON) $(TILE)/2_floorplan.odb FORCE
	$(stamp)
$(TILE)/3_pdn.odb: $(TILE)/3_pdn.sha
	$(TILE_ENV) $(TIMED) $(TILE)/logs/3_pdn.time $(OPENROAD) -log $(TILE)/logs/3_pdn.log flow/pdn_tile.tcl

$(TILE)/4_1_gpl.sha: flow/global_place.tcl flow/scan.tcl $(COMMON) $(TILE)/3_pdn.odb $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/4_1_gpl.odb: $(TILE)/4_1_gpl.sha
	$(TILE_ENV) $(TIMED) $(TILE)/logs/4_1_gpl.time $(OPENROAD) -log $(TILE)/logs/4_1_gpl.log flow/global_place.tcl

$(TILE)/4_place.sha: flow/place.tcl $(COMMON) $(TILE)/4_1_gpl.odb $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/4_place.odb: $(TILE)/4_place.sha
	$(TILE_ENV) $(TIMED) $(TILE)/logs/4_place.time $(OPENROAD) -log $(TILE)/logs/4_place.log flow/place.tcl

$(TILE)/5_cts.sha: flow/cts_tile.tcl $(COMMON) $(TILE)/4_place.odb $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/5_cts.odb: $(TILE)/5_cts.sha
	$(TILE_ENV) $(TIMED) $(TILE)/logs/5_cts.time $(OPENROAD) -log $(TILE)/logs/5_cts.log flow/cts_tile.tcl

$(TILE)/6_1_grt.sha: flow/global_route.tcl $(COMMON) $(TILE)/5_cts.odb $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/6_1_grt.odb: $(TILE)/6_1_grt.sha
	$(TILE_ENV) $(TIMED) $(TILE)/logs/6_1_grt.time $(OPENROAD) -log $(TILE)/logs/6_1_grt.log flow/global_route.tcl

$(TILE)/6_route.sha: flow/route.tcl $(COMMON) $(TILE)/6_1_grt.odb $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/6_route.odb: $(TILE)/6_route.sha
	$(TILE_ENV) $(TIMED) $(TILE)/logs/6_route.time $(OPENROAD) -log $(TILE)/logs/6_route.log flow/route.tcl

$(TILE)/6_eco.sha: flow/eco.tcl flow/eco_common.tcl flow/extract.tcl $(COMMON) $(TILE)/6_route.odb $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/6_eco.odb: $(TILE)/6_eco.sha
	$(TILE_ENV) STAGE=6_route $(TIMED) $(TILE)/logs/6_route_extract.time $(OPENROAD) -log $(TILE)/logs/6_route_extract.log flow/extract.tcl
	$(TILE_ENV) $(TIMED) $(TILE)/logs/6_eco.time $(OPENROAD) -log $(TILE)/logs/6_eco.log flow/eco.tcl

$(TILE)/final.sha: flow/finish.tcl $(COMMON) $(TILE)/6_eco.odb $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.sdc \
  $(TILE)/final_ss.spef $(TILE)/final_tt.spef $(TILE)/final_ff.spef &: $(TILE)/final.sha
	$(TILE_ENV) $(TIMED) $(TILE)/logs/final.time $(OPENROAD) -log $(TILE)/logs/final.log flow/finish.tcl

$(TILE)/gds.sha: flow/gds.py $(TILE)/final.def FORCE
	$(stamp)
$(TILE)/final.gds: $(TILE)/gds.sha
	$(TIMED) $(TILE)/logs/gds.time klayout -zz -rd design=rre_tile -rd def_file=$(TILE)/final.def -rd "lef_files=$(TECH_LEF) $(CELL_LEF)" \
	  -rd "gds_files=$(CELL_GDS)" -rd out_file=$@ -r flow/gds.py > $(TILE)/logs/gds.log

# Tile abstract from the routed tile, each view in a session of its own
$(TILE)/abstract.sha: flow/abstract.tcl $(COMMON) $(TILE)/final.odb \
  $(TILE)/final_ss.spef $(TILE)/final_tt.spef $(TILE)/final_ff.spef $(TILE_CONSTRAINTS) FORCE
	$(stamp)
$(TILE)/rre_tile.lef: $(TILE)/abstract.sha
	$(TILE_ENV) VIEW=lef $(TIMED) $(TILE)/logs/abstract_lef.time $(OPENROAD) -log $(TILE)/logs/abstract_lef.log flow/abstract.tcl
$(TILE)/rre_tile_%.lib: $(TILE)/abstract.sha
	$(TILE_ENV) VIEW=$* $(TIMED) $(TILE)/logs/abstract_$*.time $(OPENROAD) -log $(TILE)/logs/abstract_$*.log flow/abstract.tcl

# Top
$(TOP)/1_synth.sha: flow/synth.tcl $(COMMON) $(RTL) FORCE
	$(stamp)
$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	DESIGN=rre_top OUT=$(TOP) RTL="$(RTL)" $(TIMED) $(TOP)/logs/1_synth.time $(YOSYS) -l $(TOP)/logs/1_synth.log -c flow/synth.tcl

$(TOP)/2_floorplan.sha: flow/floorplan_top.tcl flow/scan.tcl $(COMMON) $(TOP)/1_synth.v \
  $(TILE)/rre_tile.lef $(TILE)/rre_tile_ss.lib $(TOP_CONSTRAINTS) FORCE
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(TOP_ENV) $(TIMED) $(TOP)/logs/2_floorplan.time $(OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/floorplan_top.tcl

$(TOP)/3_pdn.sha: flow/pdn_top.tcl $(COMMON) $(TOP)/2_floorplan.odb $(TILE)/rre_tile_ss.lib FORCE
	$(stamp)
$(TOP)/3_pdn.odb $(TOP)/power_sources.toml &: $(TOP)/3_pdn.sha
	$(TOP_ENV) $(TIMED) $(TOP)/logs/3_pdn.time $(OPENROAD) -log $(TOP)/logs/3_pdn.log flow/pdn_top.tcl
	@! grep "PDN-0110" $(TOP)/logs/3_pdn.log || { echo "top-pdn: a stack is missing where straps of one rail cross"; exit 1; }

$(TOP)/4_1_gpl.sha: flow/global_place.tcl flow/scan.tcl $(COMMON) $(TOP)/3_pdn.odb \
  $(TILE)/rre_tile_ss.lib $(TOP_CONSTRAINTS) FORCE
	$(stamp)
$(TOP)/4_1_gpl.odb: $(TOP)/4_1_gpl.sha
	$(TOP_ENV) $(TIMED) $(TOP)/logs/4_1_gpl.time $(OPENROAD) -log $(TOP)/logs/4_1_gpl.log flow/global_place.tcl

$(TOP)/4_place.sha: flow/place.tcl flow/broadcast.tcl $(COMMON) $(TOP)/4_1_gpl.odb $(TILE)/rre_tile_ss.lib $(TOP_CONSTRAINTS) FORCE
	$(stamp)
$(TOP)/4_place.odb: $(TOP)/4_place.sha
	$(TOP_ENV) $(TIMED) $(TOP)/logs/4_place.time $(OPENROAD) -log $(TOP)/logs/4_place.log flow/place.tcl

$(TOP)/5_cts.sha: flow/cts_top.tcl $(COMMON) $(TOP)/4_place.odb $(TOP_VIEWS) $(TOP_CONSTRAINTS) FORCE
	$(stamp)
$(TOP)/5_cts.odb: $(TOP)/5_cts.sha
	$(TOP_ENV) $(TIMED) $(TOP)/logs/5_cts.time $(OPENROAD) -log $(TOP)/logs/5_cts.log flow/cts_top.tcl

$(TOP)/6_1_grt.sha: flow/global_route.tcl $(COMMON) $(TOP)/5_cts.odb $(TOP_VIEWS) $(TOP_CONSTRAINTS) FORCE
	$(stamp)
$(TOP)/6_1_grt.odb: $(TOP)/6_1_grt.sha
	$(TOP_ENV) $(TIMED) $(TOP)/logs/6_1_grt.time $(OPENROAD) -log $(TOP)/logs/6_1_grt.log flow/global_route.tcl

$(TOP)/6_route.sha: flow/route.tcl $(COMMON) $(TOP)/6_1_grt.odb $(TOP_VIEWS) $(TOP_CONSTRAINTS) FORCE
	$(stamp)
$(TOP)/6_route.odb: $(TOP)/6_route.sha
	$(TOP_ENV) $(TIMED) $(TOP)/logs/6_route.time $(OPENROAD) -log $(TOP)/logs/6_route.log flow/route.tcl

# The top's ECO repairs the shift mode's scan nets in a second session, which
# rewrites the stage's database, and in a second round on the extracted stage
# wherever the first round's new nets still fail
$(TOP)/6_eco.sha: flow/eco.tcl flow/eco_shift.tcl flow/eco_common.tcl flow/extract.tcl $(COMMON) $(TOP)/6_route.odb $(TOP_VIEWS) $(TOP_CONSTRAINTS) FORCE
	$(stamp)
$(TOP)/6_eco.odb: $(TOP)/6_eco.sha
	$(TOP_ENV) STAGE=6_route $(TIMED) $(TOP)/logs/6_route_extract.time $(OPENROAD) -log $(TOP)/logs/6_route_extract.log flow/extract.tcl
	$(TOP_ENV) $(TIMED) $(TOP)/logs/6_eco.time $(OPENROAD) -log $(TOP)/logs/6_eco.log flow/eco.tcl
	$(TOP_ENV) STAGE=6_eco $(TIMED) $(TOP)/logs/6_eco_extract.time $(OPENROAD) -log $(TOP)/logs/6_eco_extract.log flow/extract.tcl
	$(TOP_ENV) $(TIMED) $(TOP)/logs/6_eco_shift.time $(OPENROAD) -log $(TOP)/logs/6_eco_shift.log flow/eco_shift.tcl
	$(TOP_ENV) STAGE=6_eco $(TIMED) $(TOP)/logs/6_eco_shift_extract.time $(OPENROAD) -log $(TOP)/logs/6_eco_shift_extract.log flow/extract.tcl
	$(TOP_ENV) SHIFT_ROUND=2 $(TIMED) $(TOP)/logs/6_eco_shift_2.time $(OPENROAD) -log $(TOP)/logs/6_eco_shift_2.log flow/eco_shift.tcl

$(TOP)/final.sha: flow/finish.tcl $(COMMON) $(TOP)/6_eco.odb $(TOP_VIEWS) $(TOP_CONSTRAINTS) FORCE
	$(stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.sdc \
  $(TOP)/final_ss.spef $(TOP)/final_tt.spef $(TOP)/final_ff.spef &: $(TOP)/final.sha
	$(TOP_ENV) $(TIMED) $(TOP)/logs/final.time $(OPENROAD) -log $(TOP)/logs/final.log flow/finish.tcl

$(TOP)/gds.sha: flow/gds.py $(TOP)/final.def $(TILE)/rre_tile.lef $(TILE)/final.gds FORCE
	$(stamp)
$(TOP)/final.gds: $(TOP)/gds.sha
	$(TIMED) $(TOP)/logs/gds.time klayout -zz -rd design=rre_top -rd def_file=$(TOP)/final.def \
	  -rd "lef_files=$(TECH_LEF) $(CELL_LEF) $(TILE)/rre_tile.lef" \
	  -rd "gds_files=$(CELL_GDS) $(TILE)/final.gds" -rd out_file=$@ -r flow/gds.py > $(TOP)/logs/gds.log

# Layout pictures of the placed levels, committed under doc/images
PICTURE_STAGE ?= 4_place
pictures: doc/images/rre_tile_$(PICTURE_STAGE).png doc/images/rre_top_$(PICTURE_STAGE).png
doc/images/%_$(PICTURE_STAGE).png: build/%/$(PICTURE_STAGE).odb flow/picture.tcl flow/picture.py
	@mkdir -p $(@D)
	ODB=$< BOXES=build/$*/picture.boxes $(OPENROAD) flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py build/$*/picture.boxes $@ $(if $(filter rre_top,$*),1600,300)

# Floorplan and scan targets of a placed level: make check-floorplan LEVEL=rre_top
LEVEL ?= rre_tile
CHECK_STAGE ?= 4_place
DB ?= build/$(LEVEL)/$(CHECK_STAGE).odb
check-floorplan: $(DB)
	DESIGN=$(LEVEL) OUT=build/$(LEVEL) DB=$(DB) $(OPENROAD) flow/check_floorplan.tcl

# Checks of every landing, run side by side with a log each in build/ci/logs
# The top's mutants take every core but four, because their build and runs are
# the longest step. The flow stages keep THREADS=4, which is part of their stamps.
CI_CORES ?= 14
CI_LOGS := build/ci/logs
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci: six steps side by side on $(CI_CORES) cores, logs in $(CI_LOGS)"; \
	start=$$(date +%s); \
	mutant_cores=$$(( $(CI_CORES) > 6 ? $(CI_CORES) - 4 : 2 )); \
	step() { name=$$1; shift; { "$$@"; echo $$? > $(CI_LOGS)/$$name.status; } > $(CI_LOGS)/$$name.log 2>&1; \
	  echo "ci: $$name finished after $$(( $$(date +%s) - start )) s with status $$(cat $(CI_LOGS)/$$name.status)"; }; \
	step model python3 -m pytest -q model/test_rre_model.py & \
	step tile_early sh -c '$(MAKE) --no-print-directory THREADS=4 tile-gpl \
	  && $(MAKE) --no-print-directory THREADS=4 check-floorplan LEVEL=rre_tile CHECK_STAGE=4_1_gpl \
	  && signoff run signoff/rre_tile.toml --early $(TILE)/4_1_gpl.odb' & \
	step top_early sh -c '$(MAKE) --no-print-directory THREADS=4 top-synth \
	  && signoff run signoff/rre_top.toml --early $(TOP)/1_synth.v' & \
	step tile_function signoff run signoff/rre_tile.toml -j 2 --only lock,design,bench,coverage --out build/ci/rre_tile & \
	step top_function signoff run signoff/rre_top.toml -j 2 --only lock,design,bench,coverage --out build/ci/rre_top & \
	step top_mutants signoff run signoff/rre_top.toml -j $$mutant_cores --only mutants --out build/ci/rre_top_mutants & \
	wait; \
	passed=0; failed=""; \
	for name in model tile_early top_early tile_function top_function top_mutants; do \
	  if [ "$$(cat $(CI_LOGS)/$$name.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed="$$failed $$name"; echo "ci: $$name failed, last lines of $(CI_LOGS)/$$name.log:"; tail -n 20 $(CI_LOGS)/$$name.log; fi; \
	done; \
	echo "ci: done in $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "ci: FAIL in$$failed"; exit 1; fi

# Source points of the top's supply, committed for the sign-off configuration
signoff/rre_top.sources.toml: $(TOP)/power_sources.toml
	cp $< $@

# Every level to GDS, the sign-off command on each and the project's own checks.
# The three parts run side by side, each as soon as its inputs are ready: the
# tile's sign-off beside the top's build, the top's beside the own checks. The
# top's sign-off starts only once the tile's has ended, since its levels check
# takes the tile's verdict from build/signoff/rre_tile, and a top started before
# that verdict was written fails it (run 022). Each part leaves its log and exit
# status in build/signoff-logs; a part's recipe itself always succeeds.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_TILE_CORES ?= 6
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_PARTS := rre_tile rre_top own-checks
# A release run records its figures: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 -k $(addprefix signoff-part-,$(SIGNOFF_PARTS)); \
	failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null || echo "not run"); \
	  echo "signoff: $$part exit status $$status, log $(SIGNOFF_LOGS)/$$part.log"; \
	  [ "$$status" = 0 ] || failed="$$failed $$part"; \
	done; \
	echo "signoff: done in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every level signed off or open with its pending rows"

# One part: its log, and its status, 0 for a pass
define signoff_part
	@{ $(1); echo $$? > $(SIGNOFF_LOGS)/$(2).status; } 2>&1 | tee $(SIGNOFF_LOGS)/$(2).log | sed -u 's/^/$(2): /'
endef
signoff-part-rre_tile: tile-gds tile-abstract
	$(call signoff_part,signoff run signoff/rre_tile.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_FLAGS),rre_tile)
signoff-part-rre_top: top-gds signoff/rre_top.sources.toml signoff-part-rre_tile
	$(call signoff_part,git diff --exit-code signoff/rre_top.sources.toml \
	  && signoff run signoff/rre_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS),rre_top)
signoff-part-own-checks: tile-gds tile-abstract top-gds
	$(call signoff_part,$(MAKE) --no-print-directory check-own,own-checks)

clean:
	rm -rf $(TILE) $(TOP)

# The project's own sign-off scripts
include checks/checks.mk

# Views for the chip team
include flow/handoff.mk
