# The router's repair buffers every wire over a hardened block against crosstalk, which no
# limit asks for. At the top that took 11,000 buffers and overflowed the spine.
if {$::level eq "pyu_top"} {
  set_signoff_parts -noise_cures 0
}
