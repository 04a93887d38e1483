# DESCRIPTOR TABLE MARGIN
# Peak descriptor-table use with 16 entries, pictures of eight 16-byte slices
# and the PCS at the UHBR20 duty of each clock, first with the links in step,
# then with link 1 ahead by one more input word each run until a frame is
# aborted. The cases are written under the build folder, and the bench reads
# them from its working folder. Once more with the PEAK_DESC_1 read left out
# of the case, which must fail.
MARGIN = $(BUILD)/margin
ENTRIES16_BENCH = $(ENTRIES16)/obj/bench

.PHONY: desc-margin desc-margin-bad lead-margin lead-margin-bad shape-margin shape-margin-bad

$(ENTRIES16_BENCH): $(patsubst rtl/%,$(ENTRIES16_RTL)/%,$(RTL_FILES)) $(ENTRIES16_RTL)/models/fakeregfile_128x64.sv \
    $(BENCH_FILES) tests/reset_x/reset_x_tb.sv
	$(MAKE) bench-entries16 ENTRIES16_RUNS=

desc-margin: $(ENTRIES16_BENCH)
	rm -rf $(MARGIN)/desc
	$(PYTHON) model/gen_margin.py desc --bench $(ENTRIES16_BENCH) --out $(MARGIN)/desc

desc-margin-bad: $(ENTRIES16_BENCH)
	@rm -rf $(MARGIN)/desc_bad
	@mkdir -p $(MARGIN)/desc_bad
	@if $(PYTHON) model/gen_margin.py desc --bad --bench $(ENTRIES16_BENCH) --out $(MARGIN)/desc_bad \
	    >$(MARGIN)/desc_bad/stdout.log 2>&1; then \
	  echo "the margin measurement passed a run without PEAK_DESC_1"; exit 1; \
	elif grep '^FAIL no PEAK_DESC_1 in ' $(MARGIN)/desc_bad/stdout.log; then \
	  echo "the margin measurement failed the run without PEAK_DESC_1, as it must"; \
	else \
	  echo "the margin measurement failed the run without PEAK_DESC_1 for another reason"; \
	  tail -5 $(MARGIN)/desc_bad/stdout.log; exit 1; \
	fi

# LEAD MARGIN
# Largest lead of one link over the other, found by bisection up to the skew
# bound, at which three pictures are all merged, for lines of 3584 to 4096
# bytes in one to eight chunks and at the UHBR20 duty of both clocks. The
# table gives each lead in words before the leading link's third HSS
# (to_bound). The bench is built as sign-off builds it, with the 48 descriptor
# entries of the RTL, because a 16-entry table overflows before the buffer
# from four slices a line. Once more with the leading link's PEAK_ROB read left out,
# which must fail.
ENTRIES48 = $(BUILD)/entries48
ENTRIES48_BENCH = $(ENTRIES48)/obj/bench

# The bench is rebuilt when the contents of its sources change, as the flow
# stages are, because RTL of another commit can bring older dates than the
# bench's.
$(BUILD)/hash/entries48.md5: FORCE
	$(call fingerprint,$(RTL_FILES) rtl/models/fakeregfile_128x64.sv $(BENCH_FILES) tests/reset_x/reset_x_tb.sv,$(PLATFORM_DIR) $(BENCH_TOP))

$(ENTRIES48_BENCH): $(BUILD)/hash/entries48.md5 $(RTL_FILES) rtl/models/fakeregfile_128x64.sv $(BENCH_FILES) tests/reset_x/reset_x_tb.sv
	@grep -q '^ *parameter int DESC_ENTRIES = 48$$' rtl/csm.sv || { echo "rtl/csm.sv does not set 48 descriptor entries"; exit 1; }
	rm -rf $(ENTRIES48)
	mkdir -p $(ENTRIES48)
	@for macro in fakeram_256x64 fakeram_256x128; do \
	  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $(PLATFORM_DIR)/verilog/$$macro.v >$(ENTRIES48)/$$macro.v || exit 1; \
	  grep -q '<= (wd_in);' $(ENTRIES48)/$$macro.v || { echo "no write statement found in $$macro.v"; exit 1; }; \
	done
	sed -n '/^module ICGx1_ASAP7_75t_L/,/^endmodule/p' tests/reset_x/reset_x_tb.sv >$(ENTRIES48)/clock_gate_cell.sv
	@grep -q '^endmodule' $(ENTRIES48)/clock_gate_cell.sv || { echo "no clock gate model in tests/reset_x"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --x-assign unique --x-initial unique --top-module $(BENCH_TOP) --Mdir $(ENTRIES48)/obj -o bench \
	  $(ENTRIES48)/fakeram_256x64.v $(ENTRIES48)/fakeram_256x128.v $(ENTRIES48)/clock_gate_cell.sv \
	  rtl/models/fakeregfile_128x64.sv $(RTL_FILES) $(BENCH_FILES) \
	  >$(ENTRIES48)/build.log 2>&1 || { tail -20 $(ENTRIES48)/build.log; exit 1; }

lead-margin: $(ENTRIES48_BENCH)
	rm -rf $(MARGIN)/lead $(MARGIN)/lead.txt
	$(PYTHON) model/gen_margin.py lead --jobs $(THREADS) --bench $(ENTRIES48_BENCH) --out $(MARGIN)/lead \
	  --table $(MARGIN)/lead.txt

lead-margin-bad: $(ENTRIES48_BENCH)
	@rm -rf $(MARGIN)/lead_bad
	@mkdir -p $(MARGIN)/lead_bad
	@if $(PYTHON) model/gen_margin.py lead --bad --bench $(ENTRIES48_BENCH) --out $(MARGIN)/lead_bad \
	    >$(MARGIN)/lead_bad/stdout.log 2>&1; then \
	  echo "the lead measurement passed a run without the leading link's PEAK_ROB"; exit 1; \
	elif grep '^FAIL no PEAK_ROB_[01] in ' $(MARGIN)/lead_bad/stdout.log; then \
	  echo "the lead measurement failed the run without the leading link's PEAK_ROB, as it must"; \
	else \
	  echo "the lead measurement failed the run without the leading link's PEAK_ROB for another reason"; \
	  tail -5 $(MARGIN)/lead_bad/stdout.log; exit 1; \
	fi

# SHAPE MARGIN
# The same search for three to eight slices of 16 to 64 bytes and for lines
# of about 4096 bytes at six to eight slices, one packet a chunk and a line
# in one packet, on 16 entries and on the 48 of the RTL. A 16-entry table
# limits the lead at most of these shapes. Once more with the leading link's
# PEAK_ROB read left out, which must fail.
shape-margin: $(ENTRIES16_BENCH) $(ENTRIES48_BENCH)
	rm -rf $(MARGIN)/shapes16 $(MARGIN)/shapes16.txt $(MARGIN)/shapes48 $(MARGIN)/shapes48.txt
	$(PYTHON) model/gen_margin.py shapes --jobs $(THREADS) --bench $(ENTRIES16_BENCH) --out $(MARGIN)/shapes16 \
	  --table $(MARGIN)/shapes16.txt
	$(PYTHON) model/gen_margin.py shapes --jobs $(THREADS) --bench $(ENTRIES48_BENCH) --out $(MARGIN)/shapes48 \
	  --table $(MARGIN)/shapes48.txt

shape-margin-bad: $(ENTRIES16_BENCH)
	@rm -rf $(MARGIN)/shapes_bad
	@mkdir -p $(MARGIN)/shapes_bad
	@if $(PYTHON) model/gen_margin.py shapes --bad --bench $(ENTRIES16_BENCH) --out $(MARGIN)/shapes_bad \
	    >$(MARGIN)/shapes_bad/stdout.log 2>&1; then \
	  echo "the shape measurement passed a run without the leading link's PEAK_ROB"; exit 1; \
	elif grep '^FAIL no PEAK_ROB_[01] in ' $(MARGIN)/shapes_bad/stdout.log; then \
	  echo "the shape measurement failed the run without the leading link's PEAK_ROB, as it must"; \
	else \
	  echo "the shape measurement failed the run without the leading link's PEAK_ROB for another reason"; \
	  tail -5 $(MARGIN)/shapes_bad/stdout.log; exit 1; \
	fi
