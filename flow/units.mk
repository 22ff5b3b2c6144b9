.PHONY: unit-bench

# UNIT BENCHES
# Every bench in tb/unit runs on Icarus Verilog against revision 1's RTL
# and against the copies of revision 2 and the speed grade that
# eco1-sources and 1g2-sources write. Each run is logged whatever its
# outcome, and the target fails if any log does not end with UNIT PASS.
UNITS = build/units
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_SETS = revision1 revision2 speed_grade
UNIT_RUNS = $(foreach set,$(UNIT_SETS),$(foreach bench,$(UNIT_BENCHES),$(UNITS)/$(set)/$(bench).log))

unit_rtl_revision1 = rtl
unit_rtl_revision2 = $(ECO1)/rtl
unit_rtl_speed_grade = $(SPEED_GRADE)/rtl

# The package goes first. The kit's cell files are libraries, so only
# the cells that the wrappers instantiate are elaborated.
unit_sources = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv)) $(wildcard tb/models/*.sv)
UNIT_CELLS = $(addprefix -l ,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

.PHONY: $(UNIT_RUNS)
$(UNIT_RUNS): $(UNITS)/%.log: $(ECO1)/sources.done $(SPEED_GRADE_SOURCES)
	@mkdir -p $(@D)
	-iverilog -g2012 -o $(UNITS)/$*.vvp -s $(notdir $*) $(call unit_sources,$(unit_rtl_$(patsubst %/,%,$(dir $*)))) \
	  tb/unit/$(notdir $*).sv $(UNIT_CELLS) > $(UNITS)/$*.compile.log 2>&1
	-vvp -n $(UNITS)/$*.vvp > $@ 2>&1

unit-bench: $(UNIT_RUNS)
	@for log in $(UNIT_RUNS); do \
	  echo "$$(grep -E '^UNIT (PASS|FAIL)' $$log | tail -n 1 | cut -c 1-160) $$log"; \
	done | tee $(UNITS)/summary.txt
	@! grep -qv '^UNIT PASS ' $(UNITS)/summary.txt
