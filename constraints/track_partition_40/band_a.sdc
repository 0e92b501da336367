source constraints/track_partition/band_a.sdc
