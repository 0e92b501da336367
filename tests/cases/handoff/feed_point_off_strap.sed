/^sources\.VSS = /s/^\(sources\.VSS = \[\["TopMetal2", [0-9.]*\), [0-9.]*\]/\1, 0.00]/
