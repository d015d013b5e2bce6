yosys -import

set top   $::env(TOP)
set out   $::env(OUT)
set files $::env(RTL_FILES)
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# READ
yosys read_slang --keep-hierarchy --top $top -v $cells -v flow/ecp5_io_bb.v {*}$files
yosys hierarchy -check -top $top

# SYNTHESIZE
# Memories are mapped before the design is flattened. On the flat switch
# memory_libmap took 17 of 25 minutes, and per module it takes seconds.
yosys synth_ecp5 -top $top -nowidelut -noflatten -run :map_ffram
yosys flatten
yosys opt -full
yosys wreduce
yosys opt_clean

# The stock LUT mapping ends with &mfs, which aborts on the whole switch with an
# assertion in ABC (Abc_LitIsCompl), so the mapping runs with the same script less &mfs.
# Adders and compares of up to 10 bits go to LUTs. nextpnr adds two CCU2C cells to every
# carry chain for its carry-in and carry-out, so a short chain costs more than its logic.
# The time base, the gate engines and the transmit FIFO keep theirs on the carry logic,
# because their clk_tx paths run through them and the LUT trees cost them routing.
yosys techmap -map +/techmap.v {t:$alu} {r:Y_WIDTH<=10} %i {a:src=rtl/time/*} %d {a:src=rtl/mac/bram_fifo.sv*} %d
yosys synth_ecp5 -top $top -nowidelut -run map_ffram:map_luts
yosys techmap -map +/lattice/latches_map.v
yosys abc9 -maxlut 4 -W 300 -script {+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v}
yosys clean
yosys synth_ecp5 -top $top -nowidelut -run map_cells: -json $out/$top.json

# REPORT
yosys tee -q -o $out/stat.json stat -json
