include = "signoff/helenium.limits.toml"
design = "designs/helenium.json"

[files]
synth = "build/helenium/synth.v"
def = "build/helenium/final.def"
gds = "build/helenium/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/helenium.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helenium.shift.sdc"]

# Bumps of 16 um on a 25 um checkerboard over the block, so 50 um apart for
# each rail. Each bump feeds every M9 strap of its net under its pad, at five
# points along each. The two source lists are written by
# scripts/bump_sources.py (make bump-sources) from the top's floorplan.
[power]
sources.VDD = [["M9", 18.160, 17.420], ["M9", 18.160, 20.420], ["M9", 18.160, 23.420], ["M9", 18.160, 26.420], ["M9", 18.160, 29.420], ["M9", 12.160, 17.420], ["M9", 12.160, 20.420], ["M9", 12.160, 23.420], ["M9", 12.160, 26.420], ["M9", 12.160, 29.420], ["M9", 18.160, 67.420], ["M9", 18.160, 70.420], ["M9", 18.160, 73.420], ["M9", 18.160, 76.420], ["M9", 18.160, 79.420], ["M9", 12.160, 67.420], ["M9", 12.160, 70.420], ["M9", 12.160, 73.420], ["M9", 12.160, 76.420], ["M9", 12.160, 79.420], ["M9", 18.160, 117.420], ["M9", 18.160, 120.420], ["M9", 18.160, 123.420], ["M9", 18.160, 126.420], ["M9", 18.160, 129.420], ["M9", 12.160, 117.420], ["M9", 12.160, 120.420], ["M9", 12.160, 123.420], ["M9", 12.160, 126.420], ["M9", 12.160, 129.420], ["M9", 18.160, 167.420], ["M9", 18.160, 170.420], ["M9", 18.160, 173.420], ["M9", 18.160, 176.420], ["M9", 18.160, 179.420], ["M9", 12.160, 167.420], ["M9", 12.160, 170.420], ["M9", 12.160, 173.420], ["M9", 12.160, 176.420], ["M9", 12.160, 179.420], ["M9", 18.160, 217.420], ["M9", 18.160, 220.420], ["M9", 18.160, 223.420], ["M9", 18.160, 226.420], ["M9", 18.160, 229.420], ["M9", 12.160, 217.420], ["M9", 12.160, 220.420], ["M9", 12.160, 223.420], ["M9", 12.160, 226.420], ["M9", 12.160, 229.420], ["M9", 18.160, 267.420], ["M9", 18.160, 270.420], ["M9", 18.160, 273.420], ["M9", 18.160, 276.420], ["M9", 18.160, 279.420], ["M9", 12.160, 267.420], ["M9", 12.160, 270.420], ["M9", 12.160, 273.420], ["M9", 12.160, 276.420], ["M9", 12.160, 279.420], ["M9", 42.160, 42.420], ["M9", 42.160, 45.420], ["M9", 42.160, 48.420], ["M9", 42.160, 51.420], ["M9", 42.160, 54.420], ["M9", 36.160, 42.420], ["M9", 36.160, 45.420], ["M9", 36.160, 48.420], ["M9", 36.160, 51.420], ["M9", 36.160, 54.420], ["M9", 42.160, 92.420], ["M9", 42.160, 95.420], ["M9", 42.160, 98.420], ["M9", 42.160, 101.420], ["M9", 42.160, 104.420], ["M9", 36.160, 92.420], ["M9", 36.160, 95.420], ["M9", 36.160, 98.420], ["M9", 36.160, 101.420], ["M9", 36.160, 104.420], ["M9", 42.160, 142.420], ["M9", 42.160, 145.420], ["M9", 42.160, 148.420], ["M9", 42.160, 151.420], ["M9", 42.160, 154.420], ["M9", 36.160, 142.420], ["M9", 36.160, 145.420], ["M9", 36.160, 148.420], ["M9", 36.160, 151.420], ["M9", 36.160, 154.420], ["M9", 42.160, 192.420], ["M9", 42.160, 195.420], ["M9", 42.160, 198.420], ["M9", 42.160, 201.420], ["M9", 42.160, 204.420], ["M9", 36.160, 192.420], ["M9", 36.160, 195.420], ["M9", 36.160, 198.420], ["M9", 36.160, 201.420], ["M9", 36.160, 204.420], ["M9", 42.160, 242.420], ["M9", 42.160, 245.420], ["M9", 42.160, 248.420], ["M9", 42.160, 251.420], ["M9", 42.160, 254.420], ["M9", 36.160, 242.420], ["M9", 36.160, 245.420], ["M9", 36.160, 248.420], ["M9", 36.160, 251.420], ["M9", 36.160, 254.420], ["M9", 42.160, 292.420], ["M9", 42.160, 295.420], ["M9", 42.160, 298.420], ["M9", 42.160, 301.420], ["M9", 42.160, 304.420], ["M9", 36.160, 292.420], ["M9", 36.160, 295.420], ["M9", 36.160, 298.420], ["M9", 36.160, 301.420], ["M9", 36.160, 304.420], ["M9", 72.160, 17.420], ["M9", 72.160, 20.420], ["M9", 72.160, 23.420], ["M9", 72.160, 26.420], ["M9", 72.160, 29.420], ["M9", 66.160, 17.420], ["M9", 66.160, 20.420], ["M9", 66.160, 23.420], ["M9", 66.160, 26.420], ["M9", 66.160, 29.420], ["M9", 60.160, 17.420], ["M9", 60.160, 20.420], ["M9", 60.160, 23.420], ["M9", 60.160, 26.420], ["M9", 60.160, 29.420], ["M9", 72.160, 67.420], ["M9", 72.160, 70.420], ["M9", 72.160, 73.420], ["M9", 72.160, 76.420], ["M9", 72.160, 79.420], ["M9", 66.160, 67.420], ["M9", 66.160, 70.420], ["M9", 66.160, 73.420], ["M9", 66.160, 76.420], ["M9", 66.160, 79.420], ["M9", 60.160, 67.420], ["M9", 60.160, 70.420], ["M9", 60.160, 73.420], ["M9", 60.160, 76.420], ["M9", 60.160, 79.420], ["M9", 72.160, 117.420], ["M9", 72.160, 120.420], ["M9", 72.160, 123.420], ["M9", 72.160, 126.420], ["M9", 72.160, 129.420], ["M9", 66.160, 117.420], ["M9", 66.160, 120.420], ["M9", 66.160, 123.420], ["M9", 66.160, 126.420], ["M9", 66.160, 129.420], ["M9", 60.160, 117.420], ["M9", 60.160, 120.420], ["M9", 60.160, 123.420], ["M9", 60.160, 126.420], ["M9", 60.160, 129.420], ["M9", 72.160, 167.420], ["M9", 72.160, 170.420], ["M9", 72.160, 173.420], ["M9", 72.160, 176.420], ["M9", 72.160, 179.420], ["M9", 66.160, 167.420], ["M9", 66.160, 170.420], ["M9", 66.160, 173.420], ["M9", 66.160, 176.420], ["M9", 66.160, 179.420], ["M9", 60.160, 167.420], ["M9", 60.160, 170.420], ["M9", 60.160, 173.420], ["M9", 60.160, 176.420], ["M9", 60.160, 179.420], ["M9", 72.160, 217.420], ["M9", 72.160, 220.420], ["M9", 72.160, 223.420], ["M9", 72.160, 226.420], ["M9", 72.160, 229.420], ["M9", 66.160, 217.420], ["M9", 66.160, 220.420], ["M9", 66.160, 223.420], ["M9", 66.160, 226.420], ["M9", 66.160, 229.420], ["M9", 60.160, 217.420], ["M9", 60.160, 220.420], ["M9", 60.160, 223.420], ["M9", 60.160, 226.420], ["M9", 60.160, 229.420], ["M9", 72.160, 267.420], ["M9", 72.160, 270.420], ["M9", 72.160, 273.420], ["M9", 72.160, 276.420], ["M9", 72.160, 279.420], ["M9", 66.160, 267.420], ["M9", 66.160, 270.420], ["M9", 66.160, 273.420], ["M9", 66.160, 276.420], ["M9", 66.160, 279.420], ["M9", 60.160, 267.420], ["M9", 60.160, 270.420], ["M9", 60.160, 273.420], ["M9", 60.160, 276.420], ["M9", 60.160, 279.420], ["M9", 96.160, 42.420], ["M9", 96.160, 45.420], ["M9", 96.160, 48.420], ["M9", 96.160, 51.420], ["M9", 96.160, 54.420], ["M9", 90.160, 42.420], ["M9", 90.160, 45.420], ["M9", 90.160, 48.420], ["M9", 90.160, 51.420], ["M9", 90.160, 54.420], ["M9", 84.160, 42.420], ["M9", 84.160, 45.420], ["M9", 84.160, 48.420], ["M9", 84.160, 51.420], ["M9", 84.160, 54.420], ["M9", 96.160, 92.420], ["M9", 96.160, 95.420], ["M9", 96.160, 98.420], ["M9", 96.160, 101.420], ["M9", 96.160, 104.420], ["M9", 90.160, 92.420], ["M9", 90.160, 95.420], ["M9", 90.160, 98.420], ["M9", 90.160, 101.420], ["M9", 90.160, 104.420], ["M9", 84.160, 92.420], ["M9", 84.160, 95.420], ["M9", 84.160, 98.420], ["M9", 84.160, 101.420], ["M9", 84.160, 104.420], ["M9", 96.160, 142.420], ["M9", 96.160, 145.420], ["M9", 96.160, 148.420], ["M9", 96.160, 151.420], ["M9", 96.160, 154.420], ["M9", 90.160, 142.420], ["M9", 90.160, 145.420], ["M9", 90.160, 148.420], ["M9", 90.160, 151.420], ["M9", 90.160, 154.420], ["M9", 84.160, 142.420], ["M9", 84.160, 145.420], ["M9", 84.160, 148.420], ["M9", 84.160, 151.420], ["M9", 84.160, 154.420], ["M9", 96.160, 192.420], ["M9", 96.160, 195.420], ["M9", 96.160, 198.420], ["M9", 96.160, 201.420], ["M9", 96.160, 204.420], ["M9", 90.160, 192.420], ["M9", 90.160, 195.420], ["M9", 90.160, 198.420], ["M9", 90.160, 201.420], ["M9", 90.160, 204.420], ["M9", 84.160, 192.420], ["M9", 84.160, 195.420], ["M9", 84.160, 198.420], ["M9", 84.160, 201.420], ["M9", 84.160, 204.420], ["M9", 96.160, 242.420], ["M9", 96.160, 245.420], ["M9", 96.160, 248.420], ["M9", 96.160, 251.420], ["M9", 96.160, 254.420], ["M9", 90.160, 242.420], ["M9", 90.160, 245.420], ["M9", 90.160, 248.420], ["M9", 90.160, 251.420], ["M9", 90.160, 254.420], ["M9", 84.160, 242.420], ["M9", 84.160, 245.420], ["M9", 84.160, 248.420], ["M9", 84.160, 251.420], ["M9", 84.160, 254.420], ["M9", 96.160, 292.420], ["M9", 96.160, 295.420], ["M9", 96.160, 298.420], ["M9", 96.160, 301.420], ["M9", 96.160, 304.420], ["M9", 90.160, 292.420], ["M9", 90.160, 295.420], ["M9", 90.160, 298.420], ["M9", 90.160, 301.420], ["M9", 90.160, 304.420], ["M9", 84.160, 292.420], ["M9", 84.160, 295.420], ["M9", 84.160, 298.420], ["M9", 84.160, 301.420], ["M9", 84.160, 304.420], ["M9", 120.160, 17.420], ["M9", 120.160, 20.420], ["M9", 120.160, 23.420], ["M9", 120.160, 26.420], ["M9", 120.160, 29.420], ["M9", 114.160, 17.420], ["M9", 114.160, 20.420], ["M9", 114.160, 23.420], ["M9", 114.160, 26.420], ["M9", 114.160, 29.420], ["M9", 108.160, 17.420], ["M9", 108.160, 20.420], ["M9", 108.160, 23.420], ["M9", 108.160, 26.420], ["M9", 108.160, 29.420], ["M9", 120.160, 67.420], ["M9", 120.160, 70.420], ["M9", 120.160, 73.420], ["M9", 120.160, 76.420], ["M9", 120.160, 79.420], ["M9", 114.160, 67.420], ["M9", 114.160, 70.420], ["M9", 114.160, 73.420], ["M9", 114.160, 76.420], ["M9", 114.160, 79.420], ["M9", 108.160, 67.420], ["M9", 108.160, 70.420], ["M9", 108.160, 73.420], ["M9", 108.160, 76.420], ["M9", 108.160, 79.420], ["M9", 120.160, 117.420], ["M9", 120.160, 120.420], ["M9", 120.160, 123.420], ["M9", 120.160, 126.420], ["M9", 120.160, 129.420], ["M9", 114.160, 117.420], ["M9", 114.160, 120.420], ["M9", 114.160, 123.420], ["M9", 114.160, 126.420], ["M9", 114.160, 129.420], ["M9", 108.160, 117.420], ["M9", 108.160, 120.420], ["M9", 108.160, 123.420], ["M9", 108.160, 126.420], ["M9", 108.160, 129.420], ["M9", 120.160, 167.420], ["M9", 120.160, 170.420], ["M9", 120.160, 173.420], ["M9", 120.160, 176.420], ["M9", 120.160, 179.420], ["M9", 114.160, 167.420], ["M9", 114.160, 170.420], ["M9", 114.160, 173.420], ["M9", 114.160, 176.420], ["M9", 114.160, 179.420], ["M9", 108.160, 167.420], ["M9", 108.160, 170.420], ["M9", 108.160, 173.420], ["M9", 108.160, 176.420], ["M9", 108.160, 179.420], ["M9", 120.160, 217.420], ["M9", 120.160, 220.420], ["M9", 120.160, 223.420], ["M9", 120.160, 226.420], ["M9", 120.160, 229.420], ["M9", 114.160, 217.420], ["M9", 114.160, 220.420], ["M9", 114.160, 223.420], ["M9", 114.160, 226.420], ["M9", 114.160, 229.420], ["M9", 108.160, 217.420], ["M9", 108.160, 220.420], ["M9", 108.160, 223.420], ["M9", 108.160, 226.420], ["M9", 108.160, 229.420], ["M9", 120.160, 267.420], ["M9", 120.160, 270.420], ["M9", 120.160, 273.420], ["M9", 120.160, 276.420], ["M9", 120.160, 279.420], ["M9", 114.160, 267.420], ["M9", 114.160, 270.420], ["M9", 114.160, 273.420], ["M9", 114.160, 276.420], ["M9", 114.160, 279.420], ["M9", 108.160, 267.420], ["M9", 108.160, 270.420], ["M9", 108.160, 273.420], ["M9", 108.160, 276.420], ["M9", 108.160, 279.420], ["M9", 144.160, 42.420], ["M9", 144.160, 45.420], ["M9", 144.160, 48.420], ["M9", 144.160, 51.420], ["M9", 144.160, 54.420], ["M9", 138.160, 42.420], ["M9", 138.160, 45.420], ["M9", 138.160, 48.420], ["M9", 138.160, 51.420], ["M9", 138.160, 54.420], ["M9", 132.160, 42.420], ["M9", 132.160, 45.420], ["M9", 132.160, 48.420], ["M9", 132.160, 51.420], ["M9", 132.160, 54.420], ["M9", 144.160, 92.420], ["M9", 144.160, 95.420], ["M9", 144.160, 98.420], ["M9", 144.160, 101.420], ["M9", 144.160, 104.420], ["M9", 138.160, 92.420], ["M9", 138.160, 95.420], ["M9", 138.160, 98.420], ["M9", 138.160, 101.420], ["M9", 138.160, 104.420], ["M9", 132.160, 92.420], ["M9", 132.160, 95.420], ["M9", 132.160, 98.420], ["M9", 132.160, 101.420], ["M9", 132.160, 104.420], ["M9", 144.160, 142.420], ["M9", 144.160, 145.420], ["M9", 144.160, 148.420], ["M9", 144.160, 151.420], ["M9", 144.160, 154.420], ["M9", 138.160, 142.420], ["M9", 138.160, 145.420], ["M9", 138.160, 148.420], ["M9", 138.160, 151.420], ["M9", 138.160, 154.420], ["M9", 132.160, 142.420], ["M9", 132.160, 145.420], ["M9", 132.160, 148.420], ["M9", 132.160, 151.420], ["M9", 132.160, 154.420], ["M9", 144.160, 192.420], ["M9", 144.160, 195.420], ["M9", 144.160, 198.420], ["M9", 144.160, 201.420], ["M9", 144.160, 204.420], ["M9", 138.160, 192.420], ["M9", 138.160, 195.420], ["M9", 138.160, 198.420], ["M9", 138.160, 201.420], ["M9", 138.160, 204.420], ["M9", 132.160, 192.420], ["M9", 132.160, 195.420], ["M9", 132.160, 198.420], ["M9", 132.160, 201.420], ["M9", 132.160, 204.420], ["M9", 144.160, 242.420], ["M9", 144.160, 245.420], ["M9", 144.160, 248.420], ["M9", 144.160, 251.420], ["M9", 144.160, 254.420], ["M9", 138.160, 242.420], ["M9", 138.160, 245.420], ["M9", 138.160, 248.420], ["M9", 138.160, 251.420], ["M9", 138.160, 254.420], ["M9", 132.160, 242.420], ["M9", 132.160, 245.420], ["M9", 132.160, 248.420], ["M9", 132.160, 251.420], ["M9", 132.160, 254.420], ["M9", 144.160, 292.420], ["M9", 144.160, 295.420], ["M9", 144.160, 298.420], ["M9", 144.160, 301.420], ["M9", 144.160, 304.420], ["M9", 138.160, 292.420], ["M9", 138.160, 295.420], ["M9", 138.160, 298.420], ["M9", 138.160, 301.420], ["M9", 138.160, 304.420], ["M9", 132.160, 292.420], ["M9", 132.160, 295.420], ["M9", 132.160, 298.420], ["M9", 132.160, 301.420], ["M9", 132.160, 304.420]]
sources.VSS = [["M9", 21.160, 42.420], ["M9", 21.160, 45.420], ["M9", 21.160, 48.420], ["M9", 21.160, 51.420], ["M9", 21.160, 54.420], ["M9", 15.160, 42.420], ["M9", 15.160, 45.420], ["M9", 15.160, 48.420], ["M9", 15.160, 51.420], ["M9", 15.160, 54.420], ["M9", 9.160, 42.420], ["M9", 9.160, 45.420], ["M9", 9.160, 48.420], ["M9", 9.160, 51.420], ["M9", 9.160, 54.420], ["M9", 21.160, 92.420], ["M9", 21.160, 95.420], ["M9", 21.160, 98.420], ["M9", 21.160, 101.420], ["M9", 21.160, 104.420], ["M9", 15.160, 92.420], ["M9", 15.160, 95.420], ["M9", 15.160, 98.420], ["M9", 15.160, 101.420], ["M9", 15.160, 104.420], ["M9", 9.160, 92.420], ["M9", 9.160, 95.420], ["M9", 9.160, 98.420], ["M9", 9.160, 101.420], ["M9", 9.160, 104.420], ["M9", 21.160, 142.420], ["M9", 21.160, 145.420], ["M9", 21.160, 148.420], ["M9", 21.160, 151.420], ["M9", 21.160, 154.420], ["M9", 15.160, 142.420], ["M9", 15.160, 145.420], ["M9", 15.160, 148.420], ["M9", 15.160, 151.420], ["M9", 15.160, 154.420], ["M9", 9.160, 142.420], ["M9", 9.160, 145.420], ["M9", 9.160, 148.420], ["M9", 9.160, 151.420], ["M9", 9.160, 154.420], ["M9", 21.160, 192.420], ["M9", 21.160, 195.420], ["M9", 21.160, 198.420], ["M9", 21.160, 201.420], ["M9", 21.160, 204.420], ["M9", 15.160, 192.420], ["M9", 15.160, 195.420], ["M9", 15.160, 198.420], ["M9", 15.160, 201.420], ["M9", 15.160, 204.420], ["M9", 9.160, 192.420], ["M9", 9.160, 195.420], ["M9", 9.160, 198.420], ["M9", 9.160, 201.420], ["M9", 9.160, 204.420], ["M9", 21.160, 242.420], ["M9", 21.160, 245.420], ["M9", 21.160, 248.420], ["M9", 21.160, 251.420], ["M9", 21.160, 254.420], ["M9", 15.160, 242.420], ["M9", 15.160, 245.420], ["M9", 15.160, 248.420], ["M9", 15.160, 251.420], ["M9", 15.160, 254.420], ["M9", 9.160, 242.420], ["M9", 9.160, 245.420], ["M9", 9.160, 248.420], ["M9", 9.160, 251.420], ["M9", 9.160, 254.420], ["M9", 21.160, 292.420], ["M9", 21.160, 295.420], ["M9", 21.160, 298.420], ["M9", 21.160, 301.420], ["M9", 21.160, 304.420], ["M9", 15.160, 292.420], ["M9", 15.160, 295.420], ["M9", 15.160, 298.420], ["M9", 15.160, 301.420], ["M9", 15.160, 304.420], ["M9", 9.160, 292.420], ["M9", 9.160, 295.420], ["M9", 9.160, 298.420], ["M9", 9.160, 301.420], ["M9", 9.160, 304.420], ["M9", 45.160, 17.420], ["M9", 45.160, 20.420], ["M9", 45.160, 23.420], ["M9", 45.160, 26.420], ["M9", 45.160, 29.420], ["M9", 39.160, 17.420], ["M9", 39.160, 20.420], ["M9", 39.160, 23.420], ["M9", 39.160, 26.420], ["M9", 39.160, 29.420], ["M9", 33.160, 17.420], ["M9", 33.160, 20.420], ["M9", 33.160, 23.420], ["M9", 33.160, 26.420], ["M9", 33.160, 29.420], ["M9", 45.160, 67.420], ["M9", 45.160, 70.420], ["M9", 45.160, 73.420], ["M9", 45.160, 76.420], ["M9", 45.160, 79.420], ["M9", 39.160, 67.420], ["M9", 39.160, 70.420], ["M9", 39.160, 73.420], ["M9", 39.160, 76.420], ["M9", 39.160, 79.420], ["M9", 33.160, 67.420], ["M9", 33.160, 70.420], ["M9", 33.160, 73.420], ["M9", 33.160, 76.420], ["M9", 33.160, 79.420], ["M9", 45.160, 117.420], ["M9", 45.160, 120.420], ["M9", 45.160, 123.420], ["M9", 45.160, 126.420], ["M9", 45.160, 129.420], ["M9", 39.160, 117.420], ["M9", 39.160, 120.420], ["M9", 39.160, 123.420], ["M9", 39.160, 126.420], ["M9", 39.160, 129.420], ["M9", 33.160, 117.420], ["M9", 33.160, 120.420], ["M9", 33.160, 123.420], ["M9", 33.160, 126.420], ["M9", 33.160, 129.420], ["M9", 45.160, 167.420], ["M9", 45.160, 170.420], ["M9", 45.160, 173.420], ["M9", 45.160, 176.420], ["M9", 45.160, 179.420], ["M9", 39.160, 167.420], ["M9", 39.160, 170.420], ["M9", 39.160, 173.420], ["M9", 39.160, 176.420], ["M9", 39.160, 179.420], ["M9", 33.160, 167.420], ["M9", 33.160, 170.420], ["M9", 33.160, 173.420], ["M9", 33.160, 176.420], ["M9", 33.160, 179.420], ["M9", 45.160, 217.420], ["M9", 45.160, 220.420], ["M9", 45.160, 223.420], ["M9", 45.160, 226.420], ["M9", 45.160, 229.420], ["M9", 39.160, 217.420], ["M9", 39.160, 220.420], ["M9", 39.160, 223.420], ["M9", 39.160, 226.420], ["M9", 39.160, 229.420], ["M9", 33.160, 217.420], ["M9", 33.160, 220.420], ["M9", 33.160, 223.420], ["M9", 33.160, 226.420], ["M9", 33.160, 229.420], ["M9", 45.160, 267.420], ["M9", 45.160, 270.420], ["M9", 45.160, 273.420], ["M9", 45.160, 276.420], ["M9", 45.160, 279.420], ["M9", 39.160, 267.420], ["M9", 39.160, 270.420], ["M9", 39.160, 273.420], ["M9", 39.160, 276.420], ["M9", 39.160, 279.420], ["M9", 33.160, 267.420], ["M9", 33.160, 270.420], ["M9", 33.160, 273.420], ["M9", 33.160, 276.420], ["M9", 33.160, 279.420], ["M9", 69.160, 42.420], ["M9", 69.160, 45.420], ["M9", 69.160, 48.420], ["M9", 69.160, 51.420], ["M9", 69.160, 54.420], ["M9", 63.160, 42.420], ["M9", 63.160, 45.420], ["M9", 63.160, 48.420], ["M9", 63.160, 51.420], ["M9", 63.160, 54.420], ["M9", 57.160, 42.420], ["M9", 57.160, 45.420], ["M9", 57.160, 48.420], ["M9", 57.160, 51.420], ["M9", 57.160, 54.420], ["M9", 69.160, 92.420], ["M9", 69.160, 95.420], ["M9", 69.160, 98.420], ["M9", 69.160, 101.420], ["M9", 69.160, 104.420], ["M9", 63.160, 92.420], ["M9", 63.160, 95.420], ["M9", 63.160, 98.420], ["M9", 63.160, 101.420], ["M9", 63.160, 104.420], ["M9", 57.160, 92.420], ["M9", 57.160, 95.420], ["M9", 57.160, 98.420], ["M9", 57.160, 101.420], ["M9", 57.160, 104.420], ["M9", 69.160, 142.420], ["M9", 69.160, 145.420], ["M9", 69.160, 148.420], ["M9", 69.160, 151.420], ["M9", 69.160, 154.420], ["M9", 63.160, 142.420], ["M9", 63.160, 145.420], ["M9", 63.160, 148.420], ["M9", 63.160, 151.420], ["M9", 63.160, 154.420], ["M9", 57.160, 142.420], ["M9", 57.160, 145.420], ["M9", 57.160, 148.420], ["M9", 57.160, 151.420], ["M9", 57.160, 154.420], ["M9", 69.160, 192.420], ["M9", 69.160, 195.420], ["M9", 69.160, 198.420], ["M9", 69.160, 201.420], ["M9", 69.160, 204.420], ["M9", 63.160, 192.420], ["M9", 63.160, 195.420], ["M9", 63.160, 198.420], ["M9", 63.160, 201.420], ["M9", 63.160, 204.420], ["M9", 57.160, 192.420], ["M9", 57.160, 195.420], ["M9", 57.160, 198.420], ["M9", 57.160, 201.420], ["M9", 57.160, 204.420], ["M9", 69.160, 242.420], ["M9", 69.160, 245.420], ["M9", 69.160, 248.420], ["M9", 69.160, 251.420], ["M9", 69.160, 254.420], ["M9", 63.160, 242.420], ["M9", 63.160, 245.420], ["M9", 63.160, 248.420], ["M9", 63.160, 251.420], ["M9", 63.160, 254.420], ["M9", 57.160, 242.420], ["M9", 57.160, 245.420], ["M9", 57.160, 248.420], ["M9", 57.160, 251.420], ["M9", 57.160, 254.420], ["M9", 69.160, 292.420], ["M9", 69.160, 295.420], ["M9", 69.160, 298.420], ["M9", 69.160, 301.420], ["M9", 69.160, 304.420], ["M9", 63.160, 292.420], ["M9", 63.160, 295.420], ["M9", 63.160, 298.420], ["M9", 63.160, 301.420], ["M9", 63.160, 304.420], ["M9", 57.160, 292.420], ["M9", 57.160, 295.420], ["M9", 57.160, 298.420], ["M9", 57.160, 301.420], ["M9", 57.160, 304.420], ["M9", 93.160, 17.420], ["M9", 93.160, 20.420], ["M9", 93.160, 23.420], ["M9", 93.160, 26.420], ["M9", 93.160, 29.420], ["M9", 87.160, 17.420], ["M9", 87.160, 20.420], ["M9", 87.160, 23.420], ["M9", 87.160, 26.420], ["M9", 87.160, 29.420], ["M9", 93.160, 67.420], ["M9", 93.160, 70.420], ["M9", 93.160, 73.420], ["M9", 93.160, 76.420], ["M9", 93.160, 79.420], ["M9", 87.160, 67.420], ["M9", 87.160, 70.420], ["M9", 87.160, 73.420], ["M9", 87.160, 76.420], ["M9", 87.160, 79.420], ["M9", 93.160, 117.420], ["M9", 93.160, 120.420], ["M9", 93.160, 123.420], ["M9", 93.160, 126.420], ["M9", 93.160, 129.420], ["M9", 87.160, 117.420], ["M9", 87.160, 120.420], ["M9", 87.160, 123.420], ["M9", 87.160, 126.420], ["M9", 87.160, 129.420], ["M9", 93.160, 167.420], ["M9", 93.160, 170.420], ["M9", 93.160, 173.420], ["M9", 93.160, 176.420], ["M9", 93.160, 179.420], ["M9", 87.160, 167.420], ["M9", 87.160, 170.420], ["M9", 87.160, 173.420], ["M9", 87.160, 176.420], ["M9", 87.160, 179.420], ["M9", 93.160, 217.420], ["M9", 93.160, 220.420], ["M9", 93.160, 223.420], ["M9", 93.160, 226.420], ["M9", 93.160, 229.420], ["M9", 87.160, 217.420], ["M9", 87.160, 220.420], ["M9", 87.160, 223.420], ["M9", 87.160, 226.420], ["M9", 87.160, 229.420], ["M9", 93.160, 267.420], ["M9", 93.160, 270.420], ["M9", 93.160, 273.420], ["M9", 93.160, 276.420], ["M9", 93.160, 279.420], ["M9", 87.160, 267.420], ["M9", 87.160, 270.420], ["M9", 87.160, 273.420], ["M9", 87.160, 276.420], ["M9", 87.160, 279.420], ["M9", 117.160, 42.420], ["M9", 117.160, 45.420], ["M9", 117.160, 48.420], ["M9", 117.160, 51.420], ["M9", 117.160, 54.420], ["M9", 111.160, 42.420], ["M9", 111.160, 45.420], ["M9", 111.160, 48.420], ["M9", 111.160, 51.420], ["M9", 111.160, 54.420], ["M9", 117.160, 92.420], ["M9", 117.160, 95.420], ["M9", 117.160, 98.420], ["M9", 117.160, 101.420], ["M9", 117.160, 104.420], ["M9", 111.160, 92.420], ["M9", 111.160, 95.420], ["M9", 111.160, 98.420], ["M9", 111.160, 101.420], ["M9", 111.160, 104.420], ["M9", 117.160, 142.420], ["M9", 117.160, 145.420], ["M9", 117.160, 148.420], ["M9", 117.160, 151.420], ["M9", 117.160, 154.420], ["M9", 111.160, 142.420], ["M9", 111.160, 145.420], ["M9", 111.160, 148.420], ["M9", 111.160, 151.420], ["M9", 111.160, 154.420], ["M9", 117.160, 192.420], ["M9", 117.160, 195.420], ["M9", 117.160, 198.420], ["M9", 117.160, 201.420], ["M9", 117.160, 204.420], ["M9", 111.160, 192.420], ["M9", 111.160, 195.420], ["M9", 111.160, 198.420], ["M9", 111.160, 201.420], ["M9", 111.160, 204.420], ["M9", 117.160, 242.420], ["M9", 117.160, 245.420], ["M9", 117.160, 248.420], ["M9", 117.160, 251.420], ["M9", 117.160, 254.420], ["M9", 111.160, 242.420], ["M9", 111.160, 245.420], ["M9", 111.160, 248.420], ["M9", 111.160, 251.420], ["M9", 111.160, 254.420], ["M9", 117.160, 292.420], ["M9", 117.160, 295.420], ["M9", 117.160, 298.420], ["M9", 117.160, 301.420], ["M9", 117.160, 304.420], ["M9", 111.160, 292.420], ["M9", 111.160, 295.420], ["M9", 111.160, 298.420], ["M9", 111.160, 301.420], ["M9", 111.160, 304.420], ["M9", 147.160, 17.420], ["M9", 147.160, 20.420], ["M9", 147.160, 23.420], ["M9", 147.160, 26.420], ["M9", 147.160, 29.420], ["M9", 141.160, 17.420], ["M9", 141.160, 20.420], ["M9", 141.160, 23.420], ["M9", 141.160, 26.420], ["M9", 141.160, 29.420], ["M9", 135.160, 17.420], ["M9", 135.160, 20.420], ["M9", 135.160, 23.420], ["M9", 135.160, 26.420], ["M9", 135.160, 29.420], ["M9", 147.160, 67.420], ["M9", 147.160, 70.420], ["M9", 147.160, 73.420], ["M9", 147.160, 76.420], ["M9", 147.160, 79.420], ["M9", 141.160, 67.420], ["M9", 141.160, 70.420], ["M9", 141.160, 73.420], ["M9", 141.160, 76.420], ["M9", 141.160, 79.420], ["M9", 135.160, 67.420], ["M9", 135.160, 70.420], ["M9", 135.160, 73.420], ["M9", 135.160, 76.420], ["M9", 135.160, 79.420], ["M9", 147.160, 117.420], ["M9", 147.160, 120.420], ["M9", 147.160, 123.420], ["M9", 147.160, 126.420], ["M9", 147.160, 129.420], ["M9", 141.160, 117.420], ["M9", 141.160, 120.420], ["M9", 141.160, 123.420], ["M9", 141.160, 126.420], ["M9", 141.160, 129.420], ["M9", 135.160, 117.420], ["M9", 135.160, 120.420], ["M9", 135.160, 123.420], ["M9", 135.160, 126.420], ["M9", 135.160, 129.420], ["M9", 147.160, 167.420], ["M9", 147.160, 170.420], ["M9", 147.160, 173.420], ["M9", 147.160, 176.420], ["M9", 147.160, 179.420], ["M9", 141.160, 167.420], ["M9", 141.160, 170.420], ["M9", 141.160, 173.420], ["M9", 141.160, 176.420], ["M9", 141.160, 179.420], ["M9", 135.160, 167.420], ["M9", 135.160, 170.420], ["M9", 135.160, 173.420], ["M9", 135.160, 176.420], ["M9", 135.160, 179.420], ["M9", 147.160, 217.420], ["M9", 147.160, 220.420], ["M9", 147.160, 223.420], ["M9", 147.160, 226.420], ["M9", 147.160, 229.420], ["M9", 141.160, 217.420], ["M9", 141.160, 220.420], ["M9", 141.160, 223.420], ["M9", 141.160, 226.420], ["M9", 141.160, 229.420], ["M9", 135.160, 217.420], ["M9", 135.160, 220.420], ["M9", 135.160, 223.420], ["M9", 135.160, 226.420], ["M9", 135.160, 229.420], ["M9", 147.160, 267.420], ["M9", 147.160, 270.420], ["M9", 147.160, 273.420], ["M9", 147.160, 276.420], ["M9", 147.160, 279.420], ["M9", 141.160, 267.420], ["M9", 141.160, 270.420], ["M9", 141.160, 273.420], ["M9", 141.160, 276.420], ["M9", 141.160, 279.420], ["M9", 135.160, 267.420], ["M9", 135.160, 270.420], ["M9", 135.160, 273.420], ["M9", 135.160, 276.420], ["M9", 135.160, 279.420]]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "helenium_port"
lef = "build/helenium_port/helenium_port.lef"
gds = "build/helenium_port/final.gds"
lib = { slow = "build/helenium_port/helenium_port_slow.lib", typical = "build/helenium_port/helenium_port_typical.lib", fast = "build/helenium_port/helenium_port_fast.lib" }

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[crossing]]
scheme = "other"
from = ["rst_n", "p*_lnk_rst_n"]
to = ["u_port*.rst_n", "u_port*.lnk_rst_n"]
modes = ["func"]
reason = "each partition releases its resets through two-flop synchronizers of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins assert asynchronously and are released through the top's own two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32 bits wide and byte-addressed, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper half of the write data and its byte strobes are never stored"

[[allow]]
what = "unread_input"
names = ["req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]"]
reason = "bits 95 to 56 of a request are reserved"
