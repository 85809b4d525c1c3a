# The repairs buffer every net into or over a hardened block against crosstalk,
# which no limit asks for. At the top that was 24,000 to 36,000 buffers after global
# routing, and the overflow that came with them. Kept in the database from here on.
set_signoff_parts -noise_cures 0
