# Sustained workload on the full 3840x2160p60 raster, on the RTL, outside CI.
# Include after flow/flow.mk, tools/sim.mk and checks/gatesim.mk.

RASTER_OUT := $(BUILD)/raster
BENCH_FILES := $(shell cat tb/files.f)
RASTER_MODELS := $(foreach model,$(GATESIM_MODELS),--library $(model)) --define FUNCTIONAL
RASTER_SIM = $(BENCH_SIM) --top mvc_tb $(RASTER_MODELS)
RASTER_CHECK = python3 checks/raster_figures.py

# FRAME_LINES and VBLANK_LINES at their reset values give 2250 lines of 550
# beats. The output frames are 16.67 ms, and the measured frame is the
# second one, so the watchdog is set well past three frames.
RASTER_FRAME_LINES := 540
RASTER_GEOMETRY := +test=workload +frame_lines=$(RASTER_FRAME_LINES) +vblank_lines=90
RASTER_PLUSARGS := $(RASTER_GEOMETRY) +watchdog_us=60000

.PHONY: raster test-raster

$(RASTER_OUT)/workload.hash: $(RTL) $(BENCH_FILES) tb/files.f tools/simulate.sh $(GATESIM_MODELS) FORCE
	$(call hash,$(filter-out FORCE,$^),$(RASTER_PLUSARGS) $(BENCH_SIM) $(shell $(SIMULATOR) --version))

# The log is kept only when the simulator ends normally. A run that the
# bench judges failed still leaves its log, and the check reports it.
$(RASTER_OUT)/workload.log: $(RASTER_OUT)/workload.hash
	printf '%s\n' $(RASTER_PLUSARGS) > $(RASTER_OUT)/plusargs
	$(RASTER_SIM) --log $@.part --plusargs $(RASTER_OUT)/plusargs $(RTL) $(BENCH_FILES)
	mv $@.part $@

raster: $(RASTER_OUT)/workload.log
	$(RASTER_CHECK) --frame-lines $(RASTER_FRAME_LINES) $<

# Bad inputs: the small raster's workload, whose 16 lines are no whole full
# frame, and copies of its log with one fault each, judged as a 4-line
# frame; a full-raster run cut by the watchdog; a missing log. The small
# raster's log must pass as a 4-line frame, so that each copy fails for its
# own fault.
RASTER_TEST := $(RASTER_OUT)/test

# $(call raster_must_fail,NAME,MESSAGE,ARGUMENTS)
define raster_must_fail
	@if $(RASTER_CHECK) $(3) > $(RASTER_TEST)/$(1).check 2>&1; then \
	  cat $(RASTER_TEST)/$(1).check; echo "raster: $(1) passed, but it must fail"; exit 1; fi
	@grep -q "$(2)" $(RASTER_TEST)/$(1).check || \
	  { cat $(RASTER_TEST)/$(1).check; echo "raster: $(1) failed without '$(2)'"; exit 1; }
	@echo "raster: $(1) fails as it must: $$(grep -m1 "$(2)" $(RASTER_TEST)/$(1).check)"
endef

test-raster: $(RTL) $(BENCH_FILES)
	@mkdir -p $(RASTER_TEST)
	printf '%s\n' +test=workload > $(RASTER_TEST)/small.plusargs
	$(RASTER_SIM) --log $(RASTER_TEST)/small.log --plusargs $(RASTER_TEST)/small.plusargs $(RTL) $(BENCH_FILES)
	$(RASTER_CHECK) --frame-lines 4 $(RASTER_TEST)/small.log > $(RASTER_TEST)/small.check
	sed 's/^FIGURE underruns 0$$/FIGURE underruns 2/' $(RASTER_TEST)/small.log > $(RASTER_TEST)/underrun.log
	sed 's/^FIGURE input_stalls 0$$/FIGURE input_stalls 40/' $(RASTER_TEST)/small.log > $(RASTER_TEST)/stall.log
	sed '/measurement starts/a BENCH FAIL at 200000 ns: output: line 9 column 2 word 17' \
	  $(RASTER_TEST)/small.log > $(RASTER_TEST)/mismatch.log
	sed '/^FIGURE output_lines/d' $(RASTER_TEST)/small.log > $(RASTER_TEST)/no_lines.log
	sed 's/^FIGURE axi_read_use_pct .*/FIGURE axi_read_use_pct nan/' $(RASTER_TEST)/small.log \
	  > $(RASTER_TEST)/unparsed.log
	printf '%s\n' $(RASTER_GEOMETRY) +watchdog_us=1000 > $(RASTER_TEST)/cut.plusargs
	$(RASTER_SIM) --log $(RASTER_TEST)/cut.log --plusargs $(RASTER_TEST)/cut.plusargs $(RTL) $(BENCH_FILES)
	$(call raster_must_fail,small_raster,a frame has 2160,--frame-lines 540 $(RASTER_TEST)/small.log)
	$(call raster_must_fail,underrun,2 underruns,--frame-lines 4 $(RASTER_TEST)/underrun.log)
	$(call raster_must_fail,stall,40 input stalls,--frame-lines 4 $(RASTER_TEST)/stall.log)
	$(call raster_must_fail,mismatch,line 9 column 2,--frame-lines 4 $(RASTER_TEST)/mismatch.log)
	$(call raster_must_fail,no_lines,missing FIGURE output_lines,--frame-lines 4 $(RASTER_TEST)/no_lines.log)
	$(call raster_must_fail,unparsed,cannot parse line,--frame-lines 4 $(RASTER_TEST)/unparsed.log)
	$(call raster_must_fail,cut,watchdog,--frame-lines 540 $(RASTER_TEST)/cut.log)
	$(call raster_must_fail,missing,missing file,--frame-lines 540 $(RASTER_TEST)/absent.log)
