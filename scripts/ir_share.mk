# the block's grid against its share of the IR limit, with the macros at the configuration's figures
IR_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
IR_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_CONFIG ?= $(CONFIG)
IR_LIMIT_PCT ?= 2
IR_THREADS ?= 4
IR_FLAGS ?=
IR_OUT ?= $(CHECKS_BUILD)/ir_share

.PHONY: ir-share

# A DEF is read with the kit's LEFs, an ODB alone. The power file is the sign-off run's
# power/instances.tsv of the same database.
ir-share:
	@test -n "$(strip $(call layout_run,x,y))" || { echo "FAIL  layout_run is not defined"; exit 1; }
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/ir_share.py --database $(IR_DATABASE) \
	  $(if $(filter %.def,$(IR_DATABASE)),--lef $(CHECK_LEFS)) --power $(IR_POWER) --config $(IR_CONFIG) \
	  --rc $(CHECK_PLATFORM)/setRC.tcl --liberty $(firstword $(call check-libs,TT)) --limit $(IR_LIMIT_PCT) \
	  --threads $(IR_THREADS) --layout-run '$(call layout_run,{script},{log})' --out $(IR_OUT) $(IR_FLAGS) \
	  | tee $(IR_OUT).log

# each rail's drop split by layer and via, along the largest current from the worst pins to a feed
# point, with the grid written out as a SPICE deck and solved again
IR_LAYERS_FLAGS ?=
.PHONY: ir-layers
ir-layers:
	-$(MAKE) --no-print-directory ir-share IR_FLAGS='$(IR_FLAGS) --spice'
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/ir_layers.py --out $(IR_OUT) $(IR_LAYERS_FLAGS) | tee $(IR_OUT)_layers.log
