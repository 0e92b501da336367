place_spares $spare_clusters $spare_tile
