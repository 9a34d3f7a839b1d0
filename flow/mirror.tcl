# MIRRORING, IN A PROCESS THAT HAS ONLY READ THE DATABASE
# optimize_mirroring flips cells about their vertical axis where that
# shortens their nets. Between two cells that shorten the same net by the
# same amount, it takes the one that comes first in a hash table keyed by
# the nets' memory addresses. In the process that placed and repaired the
# design, those addresses follow every earlier allocation, the repair
# threads' included, so two runs of one commit could mirror different
# cells: runs r18 and r19 mirrored delaybuf_10_clk and delaybuf_11_clk of
# one input in opposite ways (runs/17-release-r20.rst). Here the process
# reads the database and nothing else before it mirrors, so the addresses
# and the table's order depend on the database alone.
read_db $::env(MIRROR_IN)
optimize_mirroring
check_placement
write_db $::env(MIRROR_OUT)
