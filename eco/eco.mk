# Late kit update: the patched platform and the ECO on the signed-off layout

# The sign-off configuration of the ECO names this folder, so it stays here.
IDE_RX_KIT := build/kit
IDE_RX_KIT_SOURCES := eco/kit_update.py eco/liberty_cells.py scripts/check_kit.py signoff/ide_rx_eco.toml

.PHONY: kit-update

# Patched platform
kit-update: $(IDE_RX_KIT)/check.log

$(IDE_RX_KIT)/check.log: $(IDE_RX_KIT_SOURCES) $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
	rm -rf $(IDE_RX_KIT)
	$(PYTHON) eco/kit_update.py --kit $(FLOW_HOME)/platforms/asap7 --out $(IDE_RX_KIT) -j 4
	$(PYTHON) scripts/check_kit.py --kit $(IDE_RX_KIT) --reference $(FLOW_HOME)/platforms/asap7 \
	  --config signoff/ide_rx_eco.toml > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@
