# ============================================================================
# prove.abc
# Signal correspondence, then PDR on the miter
# ============================================================================

read_aiger miter.aig
print_stats

# Merge the logic that both revisions share
&get -n
&scorr -v
&put
print_stats

# Reachability of the remaining difference
pdr -T 1500
print_status
write_cex -n cex.txt
