# Hand-off views for the chip team

HANDOFF_OUT ?= build/handoff
HANDOFF_DEPS ?= top-gds tile-gds tile-abstract
HANDOFF_TOP ?= $(TOP)
HANDOFF_TILE ?= $(TILE)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_ENV = DESIGN=rre_top OUT=$(HANDOFF_TOP) TILE_OUT=$(HANDOFF_TILE) THREADS=$(THREADS)

# Views copied from the build: source, view and the target that writes the source
HANDOFF_COPIES = \
  $(HANDOFF_TOP)/final.gds:rre_top/rre_top.gds:top-gds \
  $(HANDOFF_TOP)/final.v:rre_top/rre_top.v:top-final \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/final_$(corner).spef:rre_top/rre_top_$(corner).spef:top-final) \
  $(HANDOFF_TILE)/final.gds:rre_tile/rre_tile.gds:tile-gds \
  $(HANDOFF_TILE)/final.v:rre_tile/rre_tile.v:tile-final \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/final_$(corner).spef:rre_tile/rre_tile_$(corner).spef:tile-final) \
  $(HANDOFF_TILE)/rre_tile.lef:rre_tile/rre_tile.lef:tile-abstract \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/rre_tile_$(corner).lib:rre_tile/rre_tile_$(corner).lib:tile-abstract)

# Views that the hand-off writes itself
HANDOFF_WRITTEN := rre_top/rre_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rre_top/rre_top_$(corner).lib rre_top/rre_top_$(corner)_min.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),rre_top/rre_top_$(mode)_$(corner).sdc))

# Largest difference (ps) between the top's model and its netlist
HANDOFF_MODEL_TOLERANCE := 8

# Inputs of a flat session of the top, in a recipe loop that sets corner. A
# flat session takes about 8 GB, so at most HANDOFF_FLAT_SESSIONS run at once.
HANDOFF_FLAT_ENV = TOP_NETLIST=$(HANDOFF_TOP)/final.v TOP_SPEF=$(HANDOFF_TOP)/final_$$corner.spef \
  TILE_NETLIST=$(HANDOFF_TILE)/final.v TILE_SPEF=$(HANDOFF_TILE)/final_$$corner.spef \
  PARASITICS="extracted parasitics" THREADS=$(THREADS)
HANDOFF_FLAT_SESSIONS ?= 2

.PHONY: handoff pin-table

# Time a model and its netlist at every corner in fresh sta sessions and
# compare them: design, build folder, constraints, model, min library, whether
# the model's arcs carry the derates, the tolerance in ps or report, and any
# settings of the netlist's session. The netlist's sessions run side by side.
define model_check
	@count=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  name=$(1)_model_$$corner; \
	  { env DESIGN=$(1) CORNER=$$corner SDC=$(3) NETLIST=$(2)/final.v FIGURES=$(HANDOFF_OUT)/logs/$$name.figures \
	      SIDE=netlist SPEF=$(2)/final_$$corner.spef $(8) \
	      sta -no_init -exit flow/handoff_model_check.tcl > $(HANDOFF_OUT)/logs/$${name}_netlist.log 2>&1; \
	    echo $$? > $(HANDOFF_OUT)/logs/$${name}_netlist.status; } & \
	  count=$$((count + 1)); \
	  [ $$((count % $(HANDOFF_FLAT_SESSIONS))) -ne 0 ] || wait; \
	done; \
	wait; \
	for corner in $(HANDOFF_CORNERS); do \
	  name=$(1)_model_$$corner; \
	  grep '^handoff:' $(HANDOFF_OUT)/logs/$${name}_netlist.log; \
	  [ "$$(cat $(HANDOFF_OUT)/logs/$${name}_netlist.status 2>/dev/null)" = 0 ] \
	    || { echo "handoff: FAIL see $(HANDOFF_OUT)/logs/$${name}_netlist.log"; exit 1; }; \
	  env DESIGN=$(1) CORNER=$$corner SDC=$(3) NETLIST=$(2)/final.v FIGURES=$(HANDOFF_OUT)/logs/$$name.figures \
	    SIDE=model MODEL=$(4) MODEL_MIN=$(5) MODEL_DERATED=$(6) TOLERANCE=$(7) \
	    sta -no_init -exit flow/handoff_model_check.tcl > $(HANDOFF_OUT)/logs/$$name.log 2>&1; \
	  status=$$?; awk '/^context/ { table = 1 } table || /^handoff:/' $(HANDOFF_OUT)/logs/$$name.log; \
	  [ $$status -eq 0 ] || { echo "handoff: FAIL see $(HANDOFF_OUT)/logs/$$name.log"; exit 1; }; \
	done
endef

# The final views of both levels, the top's abstract, and its constraints by
# mode and corner, each checked in a fresh sta session against the project's.
# The top's model is measured on the netlists of the top and the tiles, and
# compared with them at every corner. The tile's views are compared with the
# tile's netlist for the record.
handoff: $(HANDOFF_DEPS)
	rm -rf $(HANDOFF_OUT)/rre_top $(HANDOFF_OUT)/rre_tile $(HANDOFF_OUT)/logs $(HANDOFF_OUT)/MANIFEST
	mkdir -p $(HANDOFF_OUT)/rre_top $(HANDOFF_OUT)/rre_tile $(HANDOFF_OUT)/logs
	@for entry in $(HANDOFF_COPIES); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  if [ ! -s $$1 ]; then echo "handoff: FAIL missing $$1, which make $$3 writes"; exit 1; fi; \
	  cp $$1 $(HANDOFF_OUT)/$$2 && echo "handoff: wrote $(HANDOFF_OUT)/$$2 from $$1" || exit 1; \
	done
	$(HANDOFF_ENV) VIEW=lef HANDOFF_VIEWS=$(HANDOFF_OUT)/rre_top \
	  $(OPENROAD) -log $(HANDOFF_OUT)/logs/rre_top_lef.log flow/handoff_views.tcl
	@count=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  frame=$(HANDOFF_OUT)/logs/rre_top_$${corner}_frame.lib; \
	  { $(HANDOFF_ENV) SDC=$(TOP_SDC) VIEW=$$corner HANDOFF_VIEWS=$(HANDOFF_OUT)/rre_top FRAME=$$frame \
	      $(OPENROAD) -log $(HANDOFF_OUT)/logs/rre_top_$$corner.log flow/handoff_views.tcl > /dev/null 2>&1 \
	    && $(HANDOFF_FLAT_ENV) CORNER=$$corner SDC=$(TOP_SDC) HANDOFF_VIEWS=$(HANDOFF_OUT)/rre_top FRAME=$$frame \
	      sta -no_init -exit flow/handoff_arcs.tcl > $(HANDOFF_OUT)/logs/rre_top_$${corner}_arcs.log 2>&1; \
	    echo $$? > $(HANDOFF_OUT)/logs/rre_top_$${corner}_arcs.status; } & \
	  count=$$((count + 1)); \
	  [ $$((count % $(HANDOFF_FLAT_SESSIONS))) -ne 0 ] || wait; \
	done; \
	wait; \
	failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  grep -h '^handoff:' $(HANDOFF_OUT)/logs/rre_top_$$corner.log $(HANDOFF_OUT)/logs/rre_top_$${corner}_arcs.log 2>/dev/null; \
	  [ "$$(cat $(HANDOFF_OUT)/logs/rre_top_$${corner}_arcs.status 2>/dev/null)" = 0 ] || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL the top's model at$$failed, see $(HANDOFF_OUT)/logs"; exit 1; fi
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=rre_top_$${mode}_$$corner; \
	    $(HANDOFF_ENV) SDC=constraints/rre_top.$$mode.sdc MODE=$$mode CORNER=$$corner \
	      HANDOFF_SDC=$(HANDOFF_OUT)/rre_top/$$name.sdc REFERENCE=$(HANDOFF_OUT)/logs/$$name.slack \
	      $(OPENROAD) -log $(HANDOFF_OUT)/logs/$$name.log flow/handoff_sdc.tcl || exit 1; \
	    CORNER=$$corner SDC=$(HANDOFF_OUT)/rre_top/$$name.sdc REFERENCE=$(HANDOFF_OUT)/logs/$$name.slack \
	      NETLIST=$(HANDOFF_TOP)/final.v SPEF=$(HANDOFF_TOP)/final_$$corner.spef \
	      TILE_LIB=$(HANDOFF_TILE)/rre_tile_$$corner.lib \
	      sta -no_init -exit flow/handoff_sdc_check.tcl > $(HANDOFF_OUT)/logs/$${name}_check.log 2>&1; \
	    status=$$?; grep '^handoff:' $(HANDOFF_OUT)/logs/$${name}_check.log; \
	    [ $$status -eq 0 ] || { echo "handoff: FAIL see $(HANDOFF_OUT)/logs/$${name}_check.log"; exit 1; }; \
	  done; \
	done
	$(call model_check,rre_top,$(HANDOFF_TOP),$(TOP_SDC),$(HANDOFF_OUT)/rre_top/rre_top_$$corner.lib,$(HANDOFF_OUT)/rre_top/rre_top_$${corner}_min.lib,1,$(HANDOFF_MODEL_TOLERANCE),$(HANDOFF_FLAT_ENV))
	$(call model_check,rre_tile,$(HANDOFF_TILE),$(TILE_SDC),$(HANDOFF_TILE)/rre_tile_$$corner.lib,$(HANDOFF_TILE)/rre_tile_$$corner.lib,0,report)
	python3 flow/handoff_manifest.py --out $(HANDOFF_OUT) \
	  $(foreach entry,$(HANDOFF_COPIES),$(word 2,$(subst :, ,$(entry)))=$(word 3,$(subst :, ,$(entry)))) \
	  $(foreach view,$(HANDOFF_WRITTEN),$(view)=handoff)

# The pin table of the top in the integration guide, from the final database
PIN_TABLE_DEPS ?= top-final
PIN_TABLE_DB ?= $(TOP)/final.odb
pin-table: $(PIN_TABLE_DEPS)
	DB=$(PIN_TABLE_DB) TABLE=doc/pins_rre_top.rst $(OPENROAD) flow/pin_table.tcl
