source constraints/track_partition/band_b.sdc
