# The repairs on global routes would buffer the nets that run over the tiles against their switching
# neighbours, which no limit asks for. At the top that took 28,931 buffers and overflowed by 9,248 tracks,
# so those cures are turned off from here on. Liberty's slew, load and fanout limits are still repaired.
set_signoff_parts -noise_cures 0
