# Bench at POINT_DEPTH 1 and 3, and the streamer's count fault as its bad case

DEPTH_BENCH = $(PYTHON) scripts/depth_bench.py
DEPTH_BENCH_OUT := $(BUILD)/depth_bench
DEPTH_BENCH_JOBS ?= 2
DEPTH_BENCH_DEPTHS := 1 3
DEPTH_BENCH_BAD_CASE := tests/cases/streamer_count_5_bits.patch

.PHONY: depth-cases depth-bench depth-bench-bad-case ci-depth-bench ci-depth-bench-bad-case

# Cases of the other depths, in tests/cases/depthN
depth-cases:
	for depth in $(DEPTH_BENCH_DEPTHS); do $(PYTHON) tests/gen_cases.py --depth $$depth || exit 1; done

# Every bench run of designs/cse.json and +test=held_ready, on a copy of rtl/ at each depth
depth-bench: | $(BUILD)
	@mkdir -p $(DEPTH_BENCH_OUT)
	@failed=""; \
	for depth in $(DEPTH_BENCH_DEPTHS); do \
	  $(DEPTH_BENCH) --depth $$depth --out $(DEPTH_BENCH_OUT) --jobs $(DEPTH_BENCH_JOBS) || failed="$$failed $$depth"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  depth bench at D =$$(echo $$failed | sed 's/ /, D = /g')"; exit 1; fi; \
	echo "PASS  depth bench at D = $$(echo $(DEPTH_BENCH_DEPTHS) | sed 's/ / and D = /g')"

# The bad case narrows the streamer's count of complete sets back to 5 bits. At D = 1 it wraps
# when the 32nd set completes with m_axis_tready low, and the output stops after two words.
depth-bench-bad-case: | $(BUILD)
	@mkdir -p $(DEPTH_BENCH_OUT)
	@if $(DEPTH_BENCH) --depth 1 --test +test=held_ready --patch $(DEPTH_BENCH_BAD_CASE) --name d1-bad-case \
	    --out $(DEPTH_BENCH_OUT) --jobs $(DEPTH_BENCH_JOBS) > $(DEPTH_BENCH_OUT)/bad_case.log 2>&1; then \
	  cat $(DEPTH_BENCH_OUT)/bad_case.log; echo "FAIL  the depth bench passed its bad case"; exit 1; \
	fi
	@cat $(DEPTH_BENCH_OUT)/bad_case.log
	@grep -q "^FAIL  D = 1 +test=held_ready: ERROR cycle [0-9]*: time-out with 8 of 512 expected beats received" \
	  $(DEPTH_BENCH_OUT)/bad_case.log || { echo "FAIL  the depth bench failed its bad case without the expected line"; exit 1; }
	@echo "PASS  the depth bench failed its bad case for the planted fault"

ci-depth-bench:
	$(call ci_step,depth-bench,$(MAKE) --no-print-directory depth-bench)

ci-depth-bench-bad-case:
	$(call ci_step,depth-bench-bad-case,$(MAKE) --no-print-directory depth-bench-bad-case)
