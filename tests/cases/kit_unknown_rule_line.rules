Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 4
DensityRate 1  0

DensityModel 0

Metal 2 OVER
WIDTH Table 1 entries:  0.02

Metal 2 OVER 1
DIST count 2 width 0.02
0.02 5e-05 2e-05 0.01
0.04 0 6e-05 0.01
END DIST

Metal 2 OVER 1 BESIDE 3
DIST count 2 width 0.02
0.02 4e-05 3e-05 0.01
0.04 0 7e-05 0.01
END DIST
END DensityModel 0
