# PORT COMPARISON
# A data register of the low-power level may hold its value where the ECO level's reloads it, so
# the two RTL copies are compared at their ports, cycle by cycle, in one simulation. It is driven by
# the locked bench's runs and by random traffic of its own.
PORT_COMPARE_DIR = $(LOWPOWER_DIR)/compare
PORT_COMPARE_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PORT_COMPARE_WRAPPER = tests/port_compare/port_compare.sv
PORT_COMPARE_RANDOM = tests/port_compare/port_compare_random.sv

# Bench runs by name, "+test=random +seed=1" being random-seed1.
PORT_COMPARE_BENCH_RUNS := $(shell python3 -c "import json; \
  print(' '.join(run.replace('+test=', '').replace(' +seed=', '-seed') for run in json.load(open('design.json'))['bench']['plusargs']))")
port_compare_plusargs = +test=$(subst -seed, +seed=,$(1))

# Random runs are SEED-START, where START is the power-up state of every register and memory.
PORT_COMPARE_RANDOM_RUNS = 1-zeros 2-zeros 3-ones 4-ones
PORT_COMPARE_RANDOM_CYCLES = 100000

# The runs are short, so the C++ is compiled without optimization. At -O1 the bench's test
# routine alone takes two minutes to compile.
PORT_COMPARE_VERILATOR = verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-ZERODLY --x-initial unique --x-assign unique --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# RENAMED COPIES
$(PORT_COMPARE_DIR)/eco.sv: eco-src scripts/prefix_modules.py
	mkdir -p $(@D)
	python3 scripts/prefix_modules.py --design $(ECO_SRC)/design.json --prefix eco_ --output $@

$(PORT_COMPARE_DIR)/lowpower.sv: lowpower-src scripts/prefix_modules.py
	mkdir -p $(@D)
	python3 scripts/prefix_modules.py --design $(LOWPOWER_SRC)/design.json --prefix lowpower_ --output $@

# In this copy the drain's output register loads only when a beat moves, so list_data keeps the
# last beat while list_valid is low. The interface leaves list_data free then, so the bench passes
# and only the comparison can fail.
$(PORT_COMPARE_DIR)/held_list_data.sv: $(PORT_COMPARE_DIR)/lowpower.sv
	sed 's/if (list_ready || !list_valid) begin/if (output_nonempty \&\& (list_ready || !list_valid)) begin/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

# MUTANTS
# Faults that the locked bench misses at this level, each in a copy of its own. A copy must differ
# from lowpower.sv in exactly the lines of its fault, so that a sed that no longer matches fails
# here rather than leaving an unmutated copy.
PORT_COMPARE_MUTANTS = flush_counter_reset $(foreach slot,0 1 2 3 4 5 6 7,subbin_slot$(slot))

# A core reset clears FLUSH_REQUESTS only when a flush request or a clear comes with it.
$(PORT_COMPARE_DIR)/flush_counter_reset.sv: $(PORT_COMPARE_DIR)/lowpower.sv
	sed "s/if (reset || clear || increment\[i\] != 3'd0) begin/if ((i == COUNTER_FLUSH_REQUESTS ? !reset : reset) || clear || increment[i] != 3'd0) begin/" $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 1
	mv $@.tmp $@

# In group 0 the clear, the split end and the stage write of pool slot N all load slot N xor 4.
$(PORT_COMPARE_DIR)/subbin_slot%.sv: $(PORT_COMPARE_DIR)/lowpower.sv
	sed 's/subbin_count\[s\]\[5\*q +: 5\] <=/subbin_count[GROUP == 0 \&\& s == $* ? s ^ 4 : s][5*q +: 5] <=/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 3
	mv $@.tmp $@

# BUILDS
.PRECIOUS: $(PORT_COMPARE_DIR)/%/bench/Vjeannette_bin_tb $(PORT_COMPARE_DIR)/%/random/Vport_compare_random \
  $(PORT_COMPARE_DIR)/subbin_slot%.sv

$(PORT_COMPARE_DIR)/%/bench/Vjeannette_bin_tb: $(PORT_COMPARE_DIR)/eco.sv $(PORT_COMPARE_DIR)/%.sv $(PORT_COMPARE_WRAPPER)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PORT_COMPARE_VERILATOR) --top-module jeannette_bin_tb -I$(ECO_SRC)/tb -Mdir $(@D) \
	  $(PORT_COMPARE_CELLS) $(ECO_SRC)/models/fakeram_256x64.sv $^ \
	  $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['bench']['files']))") \
	  > $(@D)/build.log 2>&1

$(PORT_COMPARE_DIR)/%/random/Vport_compare_random: $(PORT_COMPARE_DIR)/eco.sv $(PORT_COMPARE_DIR)/%.sv \
    $(PORT_COMPARE_WRAPPER) $(PORT_COMPARE_RANDOM)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PORT_COMPARE_VERILATOR) --top-module port_compare_random -Mdir $(@D) \
	  $(PORT_COMPARE_CELLS) $(ECO_SRC)/models/fakeram_256x64.sv $^ > $(@D)/build.log 2>&1

# RUNS
# A run passes only on its own verdict line and the comparison's, so a crash, a time-out or a
# missing line fails it. The log stays beside the verdict for a failed run.
$(PORT_COMPARE_DIR)/lowpower/bench-%.verdict: $(PORT_COMPARE_DIR)/lowpower/bench/Vjeannette_bin_tb
	@rm -f $@
	@timeout 300 $< +verilator+seed+1 $(call port_compare_plusargs,$*) +period_ns=1 > $(@:.verdict=.log) 2>&1; \
	  status=$$?; \
	  verdict="$$(grep -E '^BENCH (PASS|FAIL)' $(@:.verdict=.log) | tail -1), $$(grep -E '^PORT COMPARE (PASS|FAIL)' $(@:.verdict=.log))"; \
	  line="$(call port_compare_plusargs,$*): $$verdict (exit $$status)"; \
	  echo "$$line"; \
	  case "$$status $$verdict" in "0 BENCH PASS, PORT COMPARE PASS"*) echo "$$line" > $@ ;; *) exit 1 ;; esac

$(PORT_COMPARE_DIR)/lowpower/random-%.verdict: $(PORT_COMPARE_DIR)/lowpower/random/Vport_compare_random
	@rm -f $@
	@seed=$(word 1,$(subst -, ,$*)); \
	  start=$(if $(filter ones,$(word 2,$(subst -, ,$*))),1,0); \
	  timeout 300 $< +verilator+seed+$$seed +verilator+rand+reset+$$start +seed=$$seed \
	    +cycles=$(PORT_COMPARE_RANDOM_CYCLES) > $(@:.verdict=.log) 2>&1; \
	  status=$$?; \
	  verdict="$$(grep -E '^RANDOM TRAFFIC (PASS|FAIL)' $(@:.verdict=.log)), $$(grep -E '^PORT COMPARE (PASS|FAIL)' $(@:.verdict=.log))"; \
	  line="random seed $$seed, $(word 2,$(subst -, ,$*)) start: $$verdict (exit $$status)"; \
	  echo "$$line"; \
	  case "$$status $$verdict" in "0 RANDOM TRAFFIC PASS, PORT COMPARE PASS"*) echo "$$line" > $@ ;; *) exit 1 ;; esac

# The run names come from the project's design description, so the ECO copy must have the same runs.
.PHONY: lowpower-compare lowpower-compare-negative
lowpower-compare: $(foreach run,$(PORT_COMPARE_BENCH_RUNS),$(PORT_COMPARE_DIR)/lowpower/bench-$(run).verdict) \
    $(foreach run,$(PORT_COMPARE_RANDOM_RUNS),$(PORT_COMPARE_DIR)/lowpower/random-$(run).verdict)
	@python3 -c "import json, sys; \
	  runs = [json.load(open(path))['bench']['plusargs'] for path in sys.argv[1:]]; \
	  sys.exit(0 if runs[0] == runs[1] else 'the ECO copy has other bench runs than design.json')" \
	  design.json $(ECO_SRC)/design.json
	@cat $^

# The comparison must fail on a low-power copy with a held list_data, while the bench, which
# sees only the ECO copy, passes.
PORT_COMPARE_NEGATIVE_RUNS = workload backpressure

lowpower-compare-negative: $(PORT_COMPARE_DIR)/held_list_data/bench/Vjeannette_bin_tb
	@for run in $(PORT_COMPARE_NEGATIVE_RUNS); do \
	  log=$(PORT_COMPARE_DIR)/held_list_data/$$run.log; \
	  timeout 300 $< +verilator+seed+1 +test=$$run +period_ns=1 > $$log 2>&1; \
	  verdict="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1), $$(grep -E '^PORT COMPARE (PASS|FAIL)' $$log)"; \
	  echo "held list_data, +test=$$run: $$verdict"; \
	  grep -m 1 '^PORT COMPARE MISMATCH list_data' $$log || exit 1; \
	  case "$$verdict" in "BENCH PASS, PORT COMPARE FAIL"*) ;; *) exit 1 ;; esac; \
	done

# A mutant is caught by the first random run in which the comparison finds a mismatch. A crash or
# a time-out does not count.
$(PORT_COMPARE_DIR)/%/caught: $(PORT_COMPARE_DIR)/%/random/Vport_compare_random
	@rm -f $@
	@for run in $(PORT_COMPARE_RANDOM_RUNS); do \
	  seed=$${run%%-*}; \
	  start=$$(test $${run#*-} = ones && echo 1 || echo 0); \
	  log=$(@D)/random-$$run.log; \
	  timeout 300 $< +verilator+seed+$$seed +verilator+rand+reset+$$start +seed=$$seed \
	    +cycles=$(PORT_COMPARE_RANDOM_CYCLES) > $$log 2>&1; \
	  mismatch="$$(grep -m 1 '^PORT COMPARE MISMATCH' $$log)"; \
	  if test -n "$$mismatch" && grep -q '^PORT COMPARE FAIL' $$log; then \
	    echo "$*: caught in random run $$run, $${mismatch#PORT COMPARE MISMATCH }" | tee $@; \
	    exit 0; \
	  fi; \
	  echo "$*: no mismatch in random run $$run"; \
	done; \
	exit 1

.PHONY: lowpower-compare-mutants
lowpower-compare-mutants: $(foreach mutant,$(PORT_COMPARE_MUTANTS),$(PORT_COMPARE_DIR)/$(mutant)/caught)
	@cat $^
