# =============================================================================
# synth.tcl                 flat synthesis of granby-dve
# =============================================================================

yosys -import
source flow/settings.tcl

set top       $::env(DESIGN_TOP)
set files     $::env(DESIGN_FILES)
set out_dir   $::env(SYNTH_DIR)
file mkdir $out_dir

# CORDIC_ITERATIONS trial runs read a patched copy of the package so that
# rtl/ itself is never touched.
if {[info exists ::env(CORDIC_ITERATIONS)] && $::env(CORDIC_ITERATIONS) ne ""} {
  set patched {}
  foreach file $files {
    if {[file tail $file] eq "dve_pkg.sv"} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set count [regsub {(CORDIC_ITERATIONS\s*=\s*)\d+} $text "\\1$::env(CORDIC_ITERATIONS)" text]
      if {$count != 1} { error "CORDIC_ITERATIONS not found exactly once in $file" }
      set file $out_dir/dve_pkg.sv
      set handle [open $file w]
      puts -nonewline $handle $text
      close $handle
    }
    lappend patched $file
  }
  set files $patched
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

read_liberty -lib $cell_lib(slow)
read_liberty -lib $sram_lib(slow)
read_slang --top $top {*}$files
hierarchy -check -top $top

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Register arrays map to flops before opt_mem_widen can pack their words,
# so that each flop keeps the word and bit of its RTL name.
yosys proc
flatten
memory_map
opt_clean

# Flops stay apart until mapping. The RTL check finds no partner for a
# register that opt_merge has folded into an equal one.
setattr -set keep 1 t:\$*dff*

# Coarse steps of synth
# fsm is left out, as it recodes the probe state. -nodffe stops opt_dff
# from folding a flop of unset power-up state that loads only a constant,
# such as the probe entries' primary[0], once its enable is extracted. The
# kit has no enable flop, so the enable is a mux either way.
opt_expr
opt_clean
opt -nodffe -nosdff
opt -nodffe
wreduce
peepopt
opt_clean

# Booth multipliers
booth
alumacc
share
opt -nodffe
opt -purge -nodffe

# Han-Carlson carry trees. The default carry logic is a ripple chain, which
# abc does not restructure enough for 7.04 ns.
techmap -map +/techmap.v -map +/choices/han-carlson.v

# Fine steps of synth
opt -fast -full -nodffe
techmap
opt -fast -nodffe
abc
opt -fast -nodffe
chformal -remove
delete t:\$print

# Unread flops dropped
setattr -unset keep t:\$_*DFF*
opt_clean

# Register names survive mapping, so equivalence can pair them up.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_pf"
close $handle

# Area-oriented mapping under the delay target placed 1.2 ns better than
# abc's delay script on the same RTL. Buffering is left to placement, which
# removed abc's buffers anyway.
abc -D $clk_period_ps -liberty $cell_lib(slow) -constr $constraints -script flow/abc_area.script {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $out_dir/synth_check.txt check
check -assert -mapped
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib(slow) -liberty $sram_lib(slow)
tee -q -o $out_dir/synth_stat.json stat -json -liberty $cell_lib(slow) -liberty $sram_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
