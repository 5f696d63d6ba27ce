# BENCH CHECKS
TB_CHECKS := $(BUILD)/checks/tb
TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS := tests/kit_cells.sv tests/kit_mux.sv $(TB_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/sram_256x64_model.sv
TB_PACKAGE := tb/filter_sram_pkg.sv
TB_BENCH := tb/spi_host.sv tb/adc_source.sv tb/out_monitor.sv tb/simcoe_bf_tb.sv

.PHONY: mutant-sram-enable-bad

# The check must fail when the history SRAMs are enabled in every cycle, which is mutant 23 of
# the chip's draw. Only the steer_edges run is taken, the one that sign-off's mutant run names.
mutant-sram-enable-bad: ## the filter SRAM enable check fails with the history SRAM enables held
	@work=$(TB_CHECKS)/sram_enable_bad; \
	fail() { echo "mutant-sram-enable-bad: FAIL $$*"; exit 1; }; \
	command -v verilator > /dev/null || fail "verilator not found"; \
	[ -n "$(PDK_ROOT)" ] || fail "PDK_ROOT is not set"; \
	for file in $(TB_PACKAGE) $(TB_MODELS) $(TB_BENCH) rtl/files.f; do [ -f $$file ] || fail "missing $$file"; done; \
	mkdir -p $$work; \
	sed "s/(issue_read || issue_write) ? beam_sram/(issue_read || 1'b1) ? beam_sram/" rtl/mf_core.sv > $$work/mf_core.sv; \
	[ "$$(diff rtl/mf_core.sv $$work/mf_core.sv | grep -c '^<')" = 1 ] || fail "the enable term of rtl/mf_core.sv was not found once"; \
	rtl=$$(sed "s|^rtl/mf_core.sv$$|$$work/mf_core.sv|" rtl/files.f); \
	timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module simcoe_bf_tb \
	  --Mdir $$work/obj -j $(THREADS) -o bench $(TB_PACKAGE) $(TB_MODELS) $$rtl $(TB_BENCH) \
	  > $$work/build.log 2>&1 || fail "the bench does not build, see $$work/build.log"; \
	timeout 120 $$work/obj/bench +test=steer_edges +case=steer_edges > $$work/run.log 2>&1; status=$$?; \
	[ $$status -eq 124 ] && fail "time-out, see $$work/run.log"; \
	grep -q "^BENCH PASS" $$work/run.log && fail "steer_edges passed with the enables held"; \
	grep -q "^BENCH FAIL" $$work/run.log || fail "no verdict in $$work/run.log (exit $$status)"; \
	grep -q "bench: filter SRAM enable 1 with the filter idle" $$work/run.log \
	  || fail "steer_edges failed without the enable check, see $$work/run.log"; \
	grep "bench: filter SRAM" $$work/run.log; \
	echo "mutant-sram-enable-bad: PASS, steer_edges fails on the held enables ($$work/run.log)"
