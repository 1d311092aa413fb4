# upset heap words against one RTL folder (revision 3's patched copy unless UPSET_RTL names another), one build and
# one run for each case; the simulator's own closing lines begin with "- " and are not the run's last line
UPSET_RTL ?= build/rev3/src/rtl
UPSET_DIR := build/upset
UPSET_TESTS := upset_a upset_a_close upset_b upset_c upset_d tick_divider
UPSET_PERIOD := 12.55
UPSET_BUILD = $(UPSET_DIR)/$(subst /,_,$(patsubst build/%,%,$(UPSET_RTL)))
UPSET_SOURCES = $(addprefix $(UPSET_RTL)/,$(notdir $(RTL_FILES))) $(wildcard tb/models/*.v) tests/upset/xcm_upset_tb.sv

.PHONY: upset
upset:
	test -f $(UPSET_RTL)/xcm.sv || { echo "no RTL in $(UPSET_RTL) (make rev3-src writes the default)"; exit 1; }
	rm -rf $(UPSET_BUILD) && mkdir -p $(UPSET_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module xcm_upset_tb --build-jobs 4 \
	  -Mdir $(UPSET_BUILD)/obj $(UPSET_SOURCES) > $(UPSET_BUILD)/build.log 2>&1 \
	  || { tail -20 $(UPSET_BUILD)/build.log; exit 1; }
	status=0; \
	for test in $(UPSET_TESTS); do \
	  start=$$(date +%s%N); \
	  $(UPSET_BUILD)/obj/Vxcm_upset_tb +test=$$test +period_ns=$(UPSET_PERIOD) > $(UPSET_BUILD)/$$test.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v '^- ' $(UPSET_BUILD)/$$test.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "$$test: BENCH PASS ($$milliseconds ms)"; \
	  else \
	    echo "$$test: FAIL ($$milliseconds ms)"; grep "^FAIL" $(UPSET_BUILD)/$$test.log | head -8; status=1; \
	  fi; \
	done; \
	exit $$status
