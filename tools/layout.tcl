# Layout tool settings

# Leave out the noise cures
# The layout tool buffers nets into and over hardened blocks against crosstalk, which no limit of the
# specification asks for. At the top that took about 1,900 buffers on global routes, against 14 for slew.
set_signoff_parts -noise_cures 0
