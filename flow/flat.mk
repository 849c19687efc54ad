# Flat timing and clock skew

# Sign-off runs whose layouts and parasitics are timed
FLAT_TOP_OUT ?= build/signoff/agu
FLAT_TILE_OUT ?= build/signoff/agu_tile

FLAT_DIR := build/flat
FLAT_THREADS := 4
FLAT_STA := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_TIMER := /usr/bin/time -f "%e s, %M kB"
FLAT_ENV := FLAT_DESIGN=agu FLAT_DESIGN_OUT=$(FLAT_TOP_OUT) FLAT_BLOCK=agu_tile \
  FLAT_BLOCK_OUT=$(FLAT_TILE_OUT) FLAT_THREADS=$(FLAT_THREADS)
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
SKEW_CORNERS := slow fast
FLAT_TIMING_LOGS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/timing_$(mode)_$(corner).log))
SKEW_LOGS := $(foreach corner,$(SKEW_CORNERS),$(FLAT_DIR)/skew_$(corner).log)

# The failure runs time the tile alone, which takes seconds rather than minutes
FLAT_TILE_ENV := FLAT_DESIGN=agu_tile FLAT_DESIGN_OUT=$(FLAT_TILE_OUT) FLAT_BLOCK=none \
  FLAT_THREADS=$(FLAT_THREADS)

# $(call flat_verdicts,LOGS,VERDICT): every run passed
define flat_verdicts
@status=0; \
for log in $(1); do \
  grep -q '^$(2) PASS' $$log && grep -q '^exit status 0$$' $$log || { echo "make: $$log failed"; status=1; }; \
done; \
exit $$status
endef

# $(call flat_expect_fail,LOG,REASON): the run failed, and for that reason
define flat_expect_fail
@if grep -q '^exit status 0$$' $(1); then echo "make: $(1) passed a bad input"; exit 1; fi
@grep -qE '^(FLAT TIMING|CLOCK SKEW) FAIL' $(1) || { echo "make: $(1) has no FAIL verdict"; tail -5 $(1); exit 1; }
@grep -q '^FAIL: .*$(2)' $(1) || { echo "make: $(1) failed without '$(2)'"; tail -5 $(1); exit 1; }
@echo "make: $(1) failed as it must: $$(grep -m1 '^FAIL: .*$(2)' $(1))"
endef

.PHONY: flat-timing flat-timing-fails top-skew top-skew-fails

# Time the top flat, each tile instance by its own netlist and parasitics
# The three corners of a mode run side by side (three timers of
# $(FLAT_THREADS) threads each), each into its own log.
flat-timing: | kit
	@mkdir -p $(FLAT_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/timing_$${mode}_$${corner}.log; \
	    echo "make: flat timing of agu, $$mode mode at the $$corner corner, in $$log"; \
	    ( $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT_DIR=$(FLAT_DIR)/agu_$${mode}_$${corner} \
	      $(FLAT_TIMER) $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1; \
	      echo "exit status $$?" >> $$log ) & \
	  done; \
	  wait; \
	  for corner in $(FLAT_CORNERS); do \
	    echo "make: $$mode mode at the $$corner corner:"; \
	    grep -E '^(FAIL|FLAT TIMING|[0-9.]+ s, )' $(FLAT_DIR)/timing_$${mode}_$${corner}.log | sed 's/^/  /'; \
	  done; \
	done
	@for log in $(FLAT_TIMING_LOGS); do \
	  echo "$$log"; \
	  grep -E '^flat: .* (worst|unconstrained)|^FLAT TIMING|^[0-9.]+ s, ' $$log | sed 's/^/  /'; \
	done > $(FLAT_DIR)/timing_summary.txt
	@echo "make: summary in $(FLAT_DIR)/timing_summary.txt"
	$(call flat_verdicts,$(FLAT_TIMING_LOGS),FLAT TIMING)

# Show that flat timing fails on a slack target, a missing file, an SDC
# name that matches nothing, one leaf of the clock tree cut off, and the
# whole tree cut off
flat-timing-fails: | kit
	@mkdir -p $(FLAT_DIR)/fails
	$(FLAT_TILE_ENV) FLAT_SLACK_TARGET=100 FLAT_REPORT_DIR=$(FLAT_DIR)/fails/target \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/fails/target.log 2>&1; \
	  echo "exit status $$?" >> $(FLAT_DIR)/fails/target.log
	$(call flat_expect_fail,$(FLAT_DIR)/fails/target.log,endpoints under 100 ps)
	$(FLAT_TILE_ENV) FLAT_SPEF=$(FLAT_DIR)/fails/none.spef FLAT_REPORT_DIR=$(FLAT_DIR)/fails/missing \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/fails/missing.log 2>&1; \
	  echo "exit status $$?" >> $(FLAT_DIR)/fails/missing.log
	$(call flat_expect_fail,$(FLAT_DIR)/fails/missing.log,missing input)
	@printf 'source constraints/agu_tile_func.sdc\nset_load 2 [get_ports no_such_port]\n' > $(FLAT_DIR)/fails/unmatched.sdc
	$(FLAT_TILE_ENV) FLAT_SDC=$(FLAT_DIR)/fails/unmatched.sdc FLAT_REPORT_DIR=$(FLAT_DIR)/fails/unmatched \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/fails/unmatched.log 2>&1; \
	  echo "exit status $$?" >> $(FLAT_DIR)/fails/unmatched.log
	$(call flat_expect_fail,$(FLAT_DIR)/fails/unmatched.log,match nothing)
	@printf 'source constraints/agu_tile_func.sdc\nset_disable_timing [lindex [get_cells clkbuf_leaf_*] 0]\n' > $(FLAT_DIR)/fails/unclocked.sdc
	$(FLAT_TILE_ENV) FLAT_SDC=$(FLAT_DIR)/fails/unclocked.sdc FLAT_REPORT_DIR=$(FLAT_DIR)/fails/unclocked \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/fails/unclocked.log 2>&1; \
	  echo "exit status $$?" >> $(FLAT_DIR)/fails/unclocked.log
	$(call flat_expect_fail,$(FLAT_DIR)/fails/unclocked.log,register inputs that no clock reaches)
	@printf 'source constraints/agu_tile_func.sdc\nset_disable_timing [get_cells clkbuf_*]\n' > $(FLAT_DIR)/fails/no_clock.sdc
	$(FLAT_TILE_ENV) FLAT_SDC=$(FLAT_DIR)/fails/no_clock.sdc FLAT_REPORT_DIR=$(FLAT_DIR)/fails/no_clock \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/fails/no_clock.log 2>&1; \
	  echo "exit status $$?" >> $(FLAT_DIR)/fails/no_clock.log
	$(call flat_expect_fail,$(FLAT_DIR)/fails/no_clock.log,setup func slow: no paths)

# Measure the clock arrival at every register of the top and the tiles
top-skew: | kit
	@mkdir -p $(FLAT_DIR)
	@for corner in $(SKEW_CORNERS); do \
	  log=$(FLAT_DIR)/skew_$$corner.log; \
	  echo "make: clock skew of agu at the $$corner corner, in $$log"; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_REPORT_DIR=$(FLAT_DIR)/skew_agu_$$corner \
	    $(FLAT_TIMER) $(FLAT_STA) scripts/clock_skew.tcl > $$log 2>&1; \
	  echo "exit status $$?" >> $$log; \
	  grep -E '^(FAIL|CLOCK SKEW|[0-9.]+ s, )' $$log | sed 's/^/  /'; \
	done
	@for log in $(SKEW_LOGS); do \
	  echo "$$log"; \
	  sed -n '/^clock /,/^flat:/p' $$log | grep -v -e '^flat:' -e '^FAIL:' | sed 's/^/  /'; \
	  grep -E '^(FAIL|CLOCK SKEW|[0-9.]+ s, )' $$log | sed 's/^/  /'; \
	done > $(FLAT_DIR)/skew_summary.txt
	@cat $(FLAT_DIR)/skew_summary.txt
	$(call flat_verdicts,$(SKEW_LOGS),CLOCK SKEW)

# Show that the skew check fails on a target of 1 ps at both judged corners
top-skew-fails: | kit
	@mkdir -p $(FLAT_DIR)/fails
	@for corner in $(SKEW_CORNERS); do \
	  log=$(FLAT_DIR)/fails/skew_$$corner.log; \
	  $(FLAT_TILE_ENV) FLAT_CORNER=$$corner SKEW_SPREAD_LIMIT=1 FLAT_REPORT_DIR=$(FLAT_DIR)/fails/skew_$$corner \
	    $(FLAT_STA) scripts/clock_skew.tcl > $$log 2>&1; \
	  echo "exit status $$?" >> $$log; \
	done
	$(call flat_expect_fail,$(FLAT_DIR)/fails/skew_slow.log,spread .* at SS)
	$(call flat_expect_fail,$(FLAT_DIR)/fails/skew_fast.log,spread .* at FF)
