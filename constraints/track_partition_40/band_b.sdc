source constraints/track_partition/band_b.sdc

# Two-cycle SRAM read
source constraints/track_partition_40/sram_read.sdc
