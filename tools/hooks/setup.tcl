# The router's repair also buffers nets into and over hardened blocks
# against crosstalk, which no sign-off limit asks for. A level's settings
# turn that off with noise_repair 0.
if {[info exists ::noise_repair] && !$::noise_repair} {
  set_signoff_parts -noise_cures 0
}
