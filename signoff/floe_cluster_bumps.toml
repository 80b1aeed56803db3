# ==============================================================================
# floe_cluster_bumps.toml : bump feed points for static IR drop
# ==============================================================================
# 8 x 4 bumps on a 50 um pitch, VDD and VSS alternating, with 16 um pads.
# Written by flow/cluster/bumps.py from the floorplan's grid.

[power]
sources.VDD = [
    ["M9", 27.740, 11.205], ["M9", 27.740, 15.205], ["M9", 27.740, 19.205], ["M9", 27.740, 23.205],
    ["M9", 20.540, 11.205], ["M9", 20.540, 15.205], ["M9", 20.540, 19.205], ["M9", 20.540, 23.205],
    ["M9", 128.540, 11.205], ["M9", 128.540, 15.205], ["M9", 128.540, 19.205], ["M9", 128.540, 23.205],
    ["M9", 121.340, 11.205], ["M9", 121.340, 15.205], ["M9", 121.340, 19.205], ["M9", 121.340, 23.205],
    ["M9", 229.340, 11.205], ["M9", 229.340, 15.205], ["M9", 229.340, 19.205], ["M9", 229.340, 23.205],
    ["M9", 222.140, 11.205], ["M9", 222.140, 15.205], ["M9", 222.140, 19.205], ["M9", 222.140, 23.205],
    ["M9", 330.140, 11.205], ["M9", 330.140, 15.205], ["M9", 330.140, 19.205], ["M9", 330.140, 23.205],
    ["M9", 322.940, 11.205], ["M9", 322.940, 15.205], ["M9", 322.940, 19.205], ["M9", 322.940, 23.205],
    ["M9", 78.140, 61.205], ["M9", 78.140, 65.205], ["M9", 78.140, 69.205], ["M9", 78.140, 73.205],
    ["M9", 70.940, 61.205], ["M9", 70.940, 65.205], ["M9", 70.940, 69.205], ["M9", 70.940, 73.205],
    ["M9", 178.940, 61.205], ["M9", 178.940, 65.205], ["M9", 178.940, 69.205], ["M9", 178.940, 73.205],
    ["M9", 171.740, 61.205], ["M9", 171.740, 65.205], ["M9", 171.740, 69.205], ["M9", 171.740, 73.205],
    ["M9", 279.740, 61.205], ["M9", 279.740, 65.205], ["M9", 279.740, 69.205], ["M9", 279.740, 73.205],
    ["M9", 272.540, 61.205], ["M9", 272.540, 65.205], ["M9", 272.540, 69.205], ["M9", 272.540, 73.205],
    ["M9", 380.540, 61.205], ["M9", 380.540, 65.205], ["M9", 380.540, 69.205], ["M9", 380.540, 73.205],
    ["M9", 373.340, 61.205], ["M9", 373.340, 65.205], ["M9", 373.340, 69.205], ["M9", 373.340, 73.205],
    ["M9", 27.740, 111.205], ["M9", 27.740, 115.205], ["M9", 27.740, 119.205], ["M9", 27.740, 123.205],
    ["M9", 20.540, 111.205], ["M9", 20.540, 115.205], ["M9", 20.540, 119.205], ["M9", 20.540, 123.205],
    ["M9", 128.540, 111.205], ["M9", 128.540, 115.205], ["M9", 128.540, 119.205], ["M9", 128.540, 123.205],
    ["M9", 121.340, 111.205], ["M9", 121.340, 115.205], ["M9", 121.340, 119.205], ["M9", 121.340, 123.205],
    ["M9", 229.340, 111.205], ["M9", 229.340, 115.205], ["M9", 229.340, 119.205], ["M9", 229.340, 123.205],
    ["M9", 222.140, 111.205], ["M9", 222.140, 115.205], ["M9", 222.140, 119.205], ["M9", 222.140, 123.205],
    ["M9", 330.140, 111.205], ["M9", 330.140, 115.205], ["M9", 330.140, 119.205], ["M9", 330.140, 123.205],
    ["M9", 322.940, 111.205], ["M9", 322.940, 115.205], ["M9", 322.940, 119.205], ["M9", 322.940, 123.205],
    ["M9", 78.140, 161.205], ["M9", 78.140, 165.205], ["M9", 78.140, 169.205], ["M9", 78.140, 173.205],
    ["M9", 70.940, 161.205], ["M9", 70.940, 165.205], ["M9", 70.940, 169.205], ["M9", 70.940, 173.205],
    ["M9", 178.940, 161.205], ["M9", 178.940, 165.205], ["M9", 178.940, 169.205], ["M9", 178.940, 173.205],
    ["M9", 171.740, 161.205], ["M9", 171.740, 165.205], ["M9", 171.740, 169.205], ["M9", 171.740, 173.205],
    ["M9", 279.740, 161.205], ["M9", 279.740, 165.205], ["M9", 279.740, 169.205], ["M9", 279.740, 173.205],
    ["M9", 272.540, 161.205], ["M9", 272.540, 165.205], ["M9", 272.540, 169.205], ["M9", 272.540, 173.205],
    ["M9", 380.540, 161.205], ["M9", 380.540, 165.205], ["M9", 380.540, 169.205], ["M9", 380.540, 173.205],
    ["M9", 373.340, 161.205], ["M9", 373.340, 165.205], ["M9", 373.340, 169.205], ["M9", 373.340, 173.205],
]
sources.VSS = [
    ["M9", 81.740, 11.205], ["M9", 81.740, 15.205], ["M9", 81.740, 19.205], ["M9", 81.740, 23.205],
    ["M9", 74.540, 11.205], ["M9", 74.540, 15.205], ["M9", 74.540, 19.205], ["M9", 74.540, 23.205],
    ["M9", 175.340, 11.205], ["M9", 175.340, 15.205], ["M9", 175.340, 19.205], ["M9", 175.340, 23.205],
    ["M9", 168.140, 11.205], ["M9", 168.140, 15.205], ["M9", 168.140, 19.205], ["M9", 168.140, 23.205],
    ["M9", 276.140, 11.205], ["M9", 276.140, 15.205], ["M9", 276.140, 19.205], ["M9", 276.140, 23.205],
    ["M9", 268.940, 11.205], ["M9", 268.940, 15.205], ["M9", 268.940, 19.205], ["M9", 268.940, 23.205],
    ["M9", 376.940, 11.205], ["M9", 376.940, 15.205], ["M9", 376.940, 19.205], ["M9", 376.940, 23.205],
    ["M9", 369.740, 11.205], ["M9", 369.740, 15.205], ["M9", 369.740, 19.205], ["M9", 369.740, 23.205],
    ["M9", 31.340, 61.205], ["M9", 31.340, 65.205], ["M9", 31.340, 69.205], ["M9", 31.340, 73.205],
    ["M9", 24.140, 61.205], ["M9", 24.140, 65.205], ["M9", 24.140, 69.205], ["M9", 24.140, 73.205],
    ["M9", 132.140, 61.205], ["M9", 132.140, 65.205], ["M9", 132.140, 69.205], ["M9", 132.140, 73.205],
    ["M9", 124.940, 61.205], ["M9", 124.940, 65.205], ["M9", 124.940, 69.205], ["M9", 124.940, 73.205],
    ["M9", 225.740, 61.205], ["M9", 225.740, 65.205], ["M9", 225.740, 69.205], ["M9", 225.740, 73.205],
    ["M9", 218.540, 61.205], ["M9", 218.540, 65.205], ["M9", 218.540, 69.205], ["M9", 218.540, 73.205],
    ["M9", 326.540, 61.205], ["M9", 326.540, 65.205], ["M9", 326.540, 69.205], ["M9", 326.540, 73.205],
    ["M9", 319.340, 61.205], ["M9", 319.340, 65.205], ["M9", 319.340, 69.205], ["M9", 319.340, 73.205],
    ["M9", 81.740, 111.205], ["M9", 81.740, 115.205], ["M9", 81.740, 119.205], ["M9", 81.740, 123.205],
    ["M9", 74.540, 111.205], ["M9", 74.540, 115.205], ["M9", 74.540, 119.205], ["M9", 74.540, 123.205],
    ["M9", 175.340, 111.205], ["M9", 175.340, 115.205], ["M9", 175.340, 119.205], ["M9", 175.340, 123.205],
    ["M9", 168.140, 111.205], ["M9", 168.140, 115.205], ["M9", 168.140, 119.205], ["M9", 168.140, 123.205],
    ["M9", 276.140, 111.205], ["M9", 276.140, 115.205], ["M9", 276.140, 119.205], ["M9", 276.140, 123.205],
    ["M9", 268.940, 111.205], ["M9", 268.940, 115.205], ["M9", 268.940, 119.205], ["M9", 268.940, 123.205],
    ["M9", 376.940, 111.205], ["M9", 376.940, 115.205], ["M9", 376.940, 119.205], ["M9", 376.940, 123.205],
    ["M9", 369.740, 111.205], ["M9", 369.740, 115.205], ["M9", 369.740, 119.205], ["M9", 369.740, 123.205],
    ["M9", 31.340, 161.205], ["M9", 31.340, 165.205], ["M9", 31.340, 169.205], ["M9", 31.340, 173.205],
    ["M9", 24.140, 161.205], ["M9", 24.140, 165.205], ["M9", 24.140, 169.205], ["M9", 24.140, 173.205],
    ["M9", 132.140, 161.205], ["M9", 132.140, 165.205], ["M9", 132.140, 169.205], ["M9", 132.140, 173.205],
    ["M9", 124.940, 161.205], ["M9", 124.940, 165.205], ["M9", 124.940, 169.205], ["M9", 124.940, 173.205],
    ["M9", 225.740, 161.205], ["M9", 225.740, 165.205], ["M9", 225.740, 169.205], ["M9", 225.740, 173.205],
    ["M9", 218.540, 161.205], ["M9", 218.540, 165.205], ["M9", 218.540, 169.205], ["M9", 218.540, 173.205],
    ["M9", 326.540, 161.205], ["M9", 326.540, 165.205], ["M9", 326.540, 169.205], ["M9", 326.540, 173.205],
    ["M9", 319.340, 161.205], ["M9", 319.340, 165.205], ["M9", 319.340, 169.205], ["M9", 319.340, 173.205],
]
