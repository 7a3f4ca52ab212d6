# Registers that synthesis must keep as written. Equal reset stages are merged by
# opt_merge unless every copy carries keep, and a register that holds a constant,
# such as the enable of the always-on clock gate, is removed by opt_dff.
yosys proc
foreach name $::env(SYNTH_KEEP_REGISTERS) {
  setattr -set keep 1 w:$name {%ci1:+$dff[Q]}
}
