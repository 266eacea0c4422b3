# frozen release
read_slang -D RELEASE_MODULE=rake_release --top rake_release_frame gold.sv rake_clock_gate.sv sg13g2_slgcp_1.sv rake_release_frame.sv
hierarchy -top rake_release_frame
proc
flatten
chformal -remove
opt_clean
rename rake_release_frame gold
design -stash gold

# release under test
read_slang -D RELEASE_MODULE=rake_release --top rake_release_frame gate.sv rake_clock_gate.sv sg13g2_slgcp_1.sv rake_release_frame.sv
hierarchy -top rake_release_frame
proc
flatten
chformal -remove
opt_clean
rename rake_release_frame gate
design -stash gate

# registers and nets matched by name, proved one cycle at a time
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple
equiv_induct
equiv_status
equiv_status -assert
