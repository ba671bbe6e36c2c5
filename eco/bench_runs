# Runs that the patched bench adds to those of make bench
link_disable
