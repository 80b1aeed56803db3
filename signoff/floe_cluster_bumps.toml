# ==============================================================================
# floe_cluster_bumps.toml : bump feed points for static IR drop
# ==============================================================================
# 7 x 3 bumps on a 50 um pitch, VDD and VSS alternating, with 16 um pads.
# Written by flow/cluster/bumps.py from the floorplan's grid.

[power]
sources.VDD = [
    ["M9", 20.540, 24.325], ["M9", 20.540, 28.325], ["M9", 20.540, 32.325], ["M9", 20.540, 36.325],
    ["M9", 13.340, 24.325], ["M9", 13.340, 28.325], ["M9", 13.340, 32.325], ["M9", 13.340, 36.325],
    ["M9", 121.340, 24.325], ["M9", 121.340, 28.325], ["M9", 121.340, 32.325], ["M9", 121.340, 36.325],
    ["M9", 114.140, 24.325], ["M9", 114.140, 28.325], ["M9", 114.140, 32.325], ["M9", 114.140, 36.325],
    ["M9", 214.940, 24.325], ["M9", 214.940, 28.325], ["M9", 214.940, 32.325], ["M9", 214.940, 36.325],
    ["M9", 207.740, 24.325], ["M9", 207.740, 28.325], ["M9", 207.740, 32.325], ["M9", 207.740, 36.325],
    ["M9", 315.740, 24.325], ["M9", 315.740, 28.325], ["M9", 315.740, 32.325], ["M9", 315.740, 36.325],
    ["M9", 308.540, 24.325], ["M9", 308.540, 28.325], ["M9", 308.540, 32.325], ["M9", 308.540, 36.325],
    ["M9", 70.940, 74.325], ["M9", 70.940, 78.325], ["M9", 70.940, 82.325], ["M9", 70.940, 86.325],
    ["M9", 63.740, 74.325], ["M9", 63.740, 78.325], ["M9", 63.740, 82.325], ["M9", 63.740, 86.325],
    ["M9", 171.740, 74.325], ["M9", 171.740, 78.325], ["M9", 171.740, 82.325], ["M9", 171.740, 86.325],
    ["M9", 164.540, 74.325], ["M9", 164.540, 78.325], ["M9", 164.540, 82.325], ["M9", 164.540, 86.325],
    ["M9", 265.340, 74.325], ["M9", 265.340, 78.325], ["M9", 265.340, 82.325], ["M9", 265.340, 86.325],
    ["M9", 258.140, 74.325], ["M9", 258.140, 78.325], ["M9", 258.140, 82.325], ["M9", 258.140, 86.325],
    ["M9", 20.540, 124.325], ["M9", 20.540, 128.325], ["M9", 20.540, 132.325], ["M9", 20.540, 136.325],
    ["M9", 13.340, 124.325], ["M9", 13.340, 128.325], ["M9", 13.340, 132.325], ["M9", 13.340, 136.325],
    ["M9", 121.340, 124.325], ["M9", 121.340, 128.325], ["M9", 121.340, 132.325], ["M9", 121.340, 136.325],
    ["M9", 114.140, 124.325], ["M9", 114.140, 128.325], ["M9", 114.140, 132.325], ["M9", 114.140, 136.325],
    ["M9", 214.940, 124.325], ["M9", 214.940, 128.325], ["M9", 214.940, 132.325], ["M9", 214.940, 136.325],
    ["M9", 207.740, 124.325], ["M9", 207.740, 128.325], ["M9", 207.740, 132.325], ["M9", 207.740, 136.325],
    ["M9", 315.740, 124.325], ["M9", 315.740, 128.325], ["M9", 315.740, 132.325], ["M9", 315.740, 136.325],
    ["M9", 308.540, 124.325], ["M9", 308.540, 128.325], ["M9", 308.540, 132.325], ["M9", 308.540, 136.325],
]
sources.VSS = [
    ["M9", 67.340, 24.325], ["M9", 67.340, 28.325], ["M9", 67.340, 32.325], ["M9", 67.340, 36.325],
    ["M9", 60.140, 24.325], ["M9", 60.140, 28.325], ["M9", 60.140, 32.325], ["M9", 60.140, 36.325],
    ["M9", 168.140, 24.325], ["M9", 168.140, 28.325], ["M9", 168.140, 32.325], ["M9", 168.140, 36.325],
    ["M9", 160.940, 24.325], ["M9", 160.940, 28.325], ["M9", 160.940, 32.325], ["M9", 160.940, 36.325],
    ["M9", 268.940, 24.325], ["M9", 268.940, 28.325], ["M9", 268.940, 32.325], ["M9", 268.940, 36.325],
    ["M9", 261.740, 24.325], ["M9", 261.740, 28.325], ["M9", 261.740, 32.325], ["M9", 261.740, 36.325],
    ["M9", 16.940, 74.325], ["M9", 16.940, 78.325], ["M9", 16.940, 82.325], ["M9", 16.940, 86.325],
    ["M9", 9.740, 74.325], ["M9", 9.740, 78.325], ["M9", 9.740, 82.325], ["M9", 9.740, 86.325],
    ["M9", 117.740, 74.325], ["M9", 117.740, 78.325], ["M9", 117.740, 82.325], ["M9", 117.740, 86.325],
    ["M9", 110.540, 74.325], ["M9", 110.540, 78.325], ["M9", 110.540, 82.325], ["M9", 110.540, 86.325],
    ["M9", 218.540, 74.325], ["M9", 218.540, 78.325], ["M9", 218.540, 82.325], ["M9", 218.540, 86.325],
    ["M9", 211.340, 74.325], ["M9", 211.340, 78.325], ["M9", 211.340, 82.325], ["M9", 211.340, 86.325],
    ["M9", 319.340, 74.325], ["M9", 319.340, 78.325], ["M9", 319.340, 82.325], ["M9", 319.340, 86.325],
    ["M9", 312.140, 74.325], ["M9", 312.140, 78.325], ["M9", 312.140, 82.325], ["M9", 312.140, 86.325],
    ["M9", 67.340, 124.325], ["M9", 67.340, 128.325], ["M9", 67.340, 132.325], ["M9", 67.340, 136.325],
    ["M9", 60.140, 124.325], ["M9", 60.140, 128.325], ["M9", 60.140, 132.325], ["M9", 60.140, 136.325],
    ["M9", 168.140, 124.325], ["M9", 168.140, 128.325], ["M9", 168.140, 132.325], ["M9", 168.140, 136.325],
    ["M9", 160.940, 124.325], ["M9", 160.940, 128.325], ["M9", 160.940, 132.325], ["M9", 160.940, 136.325],
    ["M9", 268.940, 124.325], ["M9", 268.940, 128.325], ["M9", 268.940, 132.325], ["M9", 268.940, 136.325],
    ["M9", 261.740, 124.325], ["M9", 261.740, 128.325], ["M9", 261.740, 132.325], ["M9", 261.740, 136.325],
]
