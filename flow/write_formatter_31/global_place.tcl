# Global placement can leave a few cells over a partition or a channel's
# blockage, which legalization then moves back to the spine (62 sequencer cells
# of the 3.2 top, up to 649 um). The spare clusters follow the logic by tile,
# so the logic is legalized first and counted where it will stand.
detailed_placement
place_spares $spare_clusters $spare_tile
