# Release 3.1: release 3.0 with spare cells
