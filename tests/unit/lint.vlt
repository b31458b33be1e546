`verilator_config

// The SRAM model keeps its access time with blocking assignments on purpose.
lint_off -rule BLKSEQ -file "*models/fakeram_256x64.sv"
lint_off -rule PROCASSINIT -file "*models/fakeram_256x64.sv"

// The bench drives the group on the falling edge from its scenario tasks.
lint_off -rule INITIALDLY -file "*tests/unit/binner_group_tb.sv"
