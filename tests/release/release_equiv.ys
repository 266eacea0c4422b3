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
read_slang -D RELEASE_MODULE=rake_release -D RELEASE_SKIP --top rake_release_frame gate.sv rake_clock_gate.sv sg13g2_slgcp_1.sv rake_release_frame.sv
hierarchy -top rake_release_frame
proc
flatten
chformal -remove
opt_clean

# skip and retirement state held at its reset value, no finger disabled
# release_quiet.sby proves that the release keeps these values while no finger is
# disabled and no pair is 480 or more ahead of its read pointer, so the proof below
# covers every such run.
connect -unset u_release.leaving_any
connect -set u_release.leaving_any 1'b0
connect -unset u_release.left
connect -set u_release.left 1'b0
connect -unset u_release.far_pending
connect -set u_release.far_pending 16'b0
connect -unset u_release.skipping
connect -set u_release.skipping 16'b0
connect -unset u_release.read_step
connect -set u_release.read_step u_release.rd_valid
connect -unset u_release.g_finger[0].retired
connect -set u_release.g_finger[0].retired 16'b0
connect -unset u_release.g_finger[1].retired
connect -set u_release.g_finger[1].retired 16'b0
connect -unset u_release.g_finger[2].retired
connect -set u_release.g_finger[2].retired 16'b0
connect -unset u_release.g_finger[3].retired
connect -set u_release.g_finger[3].retired 16'b0
connect -unset u_release.g_finger[4].retired
connect -set u_release.g_finger[4].retired 16'b0
connect -unset u_release.g_finger[5].retired
connect -set u_release.g_finger[5].retired 16'b0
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
