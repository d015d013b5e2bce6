yosys -import

set top   $::env(TOP)
set out   $::env(OUT)
set files $::env(RTL_FILES)
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# READ
yosys read_slang --top $top -v $cells -v flow/ecp5_io_bb.v {*}$files
yosys hierarchy -check -top $top

# SYNTHESIZE
yosys synth_ecp5 -top $top -nowidelut -json $out/$top.json

# REPORT
yosys tee -q -o $out/stat.json stat -json
