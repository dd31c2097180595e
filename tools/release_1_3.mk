# ==============================================================================
# release_1_3.mk : release 1.3's layout stages
# ==============================================================================

# Read by release_1_3/release.mk. A stage runs release 1.3's own script where
# it has one (stage_script of the Makefile).
override define pnr_stage
	@mkdir -p $(FLOW_OUT)
	$(PNR) -log $(FLOW_OUT)/$(1).log $(call stage_script,$(1)) > $(FLOW_OUT)/$(1).out 2>&1 \
	    || { grep -E 'FLOW-ERROR|^\[?ERROR|^Error' $(FLOW_OUT)/$(1).out | tail -40; tail -5 $(FLOW_OUT)/$(1).out; exit 1; }
endef
