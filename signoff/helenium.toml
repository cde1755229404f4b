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
sources.VDD = [["M9", 30.160, 8.270], ["M9", 30.160, 11.270], ["M9", 30.160, 14.270], ["M9", 30.160, 17.270], ["M9", 30.160, 20.270], ["M9", 24.160, 8.270], ["M9", 24.160, 11.270], ["M9", 24.160, 14.270], ["M9", 24.160, 17.270], ["M9", 24.160, 20.270], ["M9", 18.160, 8.270], ["M9", 18.160, 11.270], ["M9", 18.160, 14.270], ["M9", 18.160, 17.270], ["M9", 18.160, 20.270], ["M9", 30.160, 58.270], ["M9", 30.160, 61.270], ["M9", 30.160, 64.270], ["M9", 30.160, 67.270], ["M9", 30.160, 70.270], ["M9", 24.160, 58.270], ["M9", 24.160, 61.270], ["M9", 24.160, 64.270], ["M9", 24.160, 67.270], ["M9", 24.160, 70.270], ["M9", 18.160, 58.270], ["M9", 18.160, 61.270], ["M9", 18.160, 64.270], ["M9", 18.160, 67.270], ["M9", 18.160, 70.270], ["M9", 30.160, 108.270], ["M9", 30.160, 111.270], ["M9", 30.160, 114.270], ["M9", 30.160, 117.270], ["M9", 30.160, 120.270], ["M9", 24.160, 108.270], ["M9", 24.160, 111.270], ["M9", 24.160, 114.270], ["M9", 24.160, 117.270], ["M9", 24.160, 120.270], ["M9", 18.160, 108.270], ["M9", 18.160, 111.270], ["M9", 18.160, 114.270], ["M9", 18.160, 117.270], ["M9", 18.160, 120.270], ["M9", 30.160, 158.270], ["M9", 30.160, 161.270], ["M9", 30.160, 164.270], ["M9", 30.160, 167.270], ["M9", 30.160, 170.270], ["M9", 24.160, 158.270], ["M9", 24.160, 161.270], ["M9", 24.160, 164.270], ["M9", 24.160, 167.270], ["M9", 24.160, 170.270], ["M9", 18.160, 158.270], ["M9", 18.160, 161.270], ["M9", 18.160, 164.270], ["M9", 18.160, 167.270], ["M9", 18.160, 170.270], ["M9", 30.160, 208.270], ["M9", 30.160, 211.270], ["M9", 30.160, 214.270], ["M9", 30.160, 217.270], ["M9", 30.160, 220.270], ["M9", 24.160, 208.270], ["M9", 24.160, 211.270], ["M9", 24.160, 214.270], ["M9", 24.160, 217.270], ["M9", 24.160, 220.270], ["M9", 18.160, 208.270], ["M9", 18.160, 211.270], ["M9", 18.160, 214.270], ["M9", 18.160, 217.270], ["M9", 18.160, 220.270], ["M9", 30.160, 258.270], ["M9", 30.160, 261.270], ["M9", 30.160, 264.270], ["M9", 30.160, 267.270], ["M9", 30.160, 270.270], ["M9", 24.160, 258.270], ["M9", 24.160, 261.270], ["M9", 24.160, 264.270], ["M9", 24.160, 267.270], ["M9", 24.160, 270.270], ["M9", 18.160, 258.270], ["M9", 18.160, 261.270], ["M9", 18.160, 264.270], ["M9", 18.160, 267.270], ["M9", 18.160, 270.270], ["M9", 30.160, 308.270], ["M9", 30.160, 311.270], ["M9", 30.160, 314.270], ["M9", 30.160, 317.270], ["M9", 30.160, 320.270], ["M9", 24.160, 308.270], ["M9", 24.160, 311.270], ["M9", 24.160, 314.270], ["M9", 24.160, 317.270], ["M9", 24.160, 320.270], ["M9", 18.160, 308.270], ["M9", 18.160, 311.270], ["M9", 18.160, 314.270], ["M9", 18.160, 317.270], ["M9", 18.160, 320.270], ["M9", 30.160, 358.270], ["M9", 30.160, 361.270], ["M9", 30.160, 364.270], ["M9", 30.160, 367.270], ["M9", 30.160, 370.270], ["M9", 24.160, 358.270], ["M9", 24.160, 361.270], ["M9", 24.160, 364.270], ["M9", 24.160, 367.270], ["M9", 24.160, 370.270], ["M9", 18.160, 358.270], ["M9", 18.160, 361.270], ["M9", 18.160, 364.270], ["M9", 18.160, 367.270], ["M9", 18.160, 370.270], ["M9", 54.160, 33.270], ["M9", 54.160, 36.270], ["M9", 54.160, 39.270], ["M9", 54.160, 42.270], ["M9", 54.160, 45.270], ["M9", 48.160, 33.270], ["M9", 48.160, 36.270], ["M9", 48.160, 39.270], ["M9", 48.160, 42.270], ["M9", 48.160, 45.270], ["M9", 42.160, 33.270], ["M9", 42.160, 36.270], ["M9", 42.160, 39.270], ["M9", 42.160, 42.270], ["M9", 42.160, 45.270], ["M9", 54.160, 83.270], ["M9", 54.160, 86.270], ["M9", 54.160, 89.270], ["M9", 54.160, 92.270], ["M9", 54.160, 95.270], ["M9", 48.160, 83.270], ["M9", 48.160, 86.270], ["M9", 48.160, 89.270], ["M9", 48.160, 92.270], ["M9", 48.160, 95.270], ["M9", 42.160, 83.270], ["M9", 42.160, 86.270], ["M9", 42.160, 89.270], ["M9", 42.160, 92.270], ["M9", 42.160, 95.270], ["M9", 54.160, 133.270], ["M9", 54.160, 136.270], ["M9", 54.160, 139.270], ["M9", 54.160, 142.270], ["M9", 54.160, 145.270], ["M9", 48.160, 133.270], ["M9", 48.160, 136.270], ["M9", 48.160, 139.270], ["M9", 48.160, 142.270], ["M9", 48.160, 145.270], ["M9", 42.160, 133.270], ["M9", 42.160, 136.270], ["M9", 42.160, 139.270], ["M9", 42.160, 142.270], ["M9", 42.160, 145.270], ["M9", 54.160, 183.270], ["M9", 54.160, 186.270], ["M9", 54.160, 189.270], ["M9", 54.160, 192.270], ["M9", 54.160, 195.270], ["M9", 48.160, 183.270], ["M9", 48.160, 186.270], ["M9", 48.160, 189.270], ["M9", 48.160, 192.270], ["M9", 48.160, 195.270], ["M9", 42.160, 183.270], ["M9", 42.160, 186.270], ["M9", 42.160, 189.270], ["M9", 42.160, 192.270], ["M9", 42.160, 195.270], ["M9", 54.160, 233.270], ["M9", 54.160, 236.270], ["M9", 54.160, 239.270], ["M9", 54.160, 242.270], ["M9", 54.160, 245.270], ["M9", 48.160, 233.270], ["M9", 48.160, 236.270], ["M9", 48.160, 239.270], ["M9", 48.160, 242.270], ["M9", 48.160, 245.270], ["M9", 42.160, 233.270], ["M9", 42.160, 236.270], ["M9", 42.160, 239.270], ["M9", 42.160, 242.270], ["M9", 42.160, 245.270], ["M9", 54.160, 283.270], ["M9", 54.160, 286.270], ["M9", 54.160, 289.270], ["M9", 54.160, 292.270], ["M9", 54.160, 295.270], ["M9", 48.160, 283.270], ["M9", 48.160, 286.270], ["M9", 48.160, 289.270], ["M9", 48.160, 292.270], ["M9", 48.160, 295.270], ["M9", 42.160, 283.270], ["M9", 42.160, 286.270], ["M9", 42.160, 289.270], ["M9", 42.160, 292.270], ["M9", 42.160, 295.270], ["M9", 54.160, 333.270], ["M9", 54.160, 336.270], ["M9", 54.160, 339.270], ["M9", 54.160, 342.270], ["M9", 54.160, 345.270], ["M9", 48.160, 333.270], ["M9", 48.160, 336.270], ["M9", 48.160, 339.270], ["M9", 48.160, 342.270], ["M9", 48.160, 345.270], ["M9", 42.160, 333.270], ["M9", 42.160, 336.270], ["M9", 42.160, 339.270], ["M9", 42.160, 342.270], ["M9", 42.160, 345.270], ["M9", 78.160, 8.270], ["M9", 78.160, 11.270], ["M9", 78.160, 14.270], ["M9", 78.160, 17.270], ["M9", 78.160, 20.270], ["M9", 72.160, 8.270], ["M9", 72.160, 11.270], ["M9", 72.160, 14.270], ["M9", 72.160, 17.270], ["M9", 72.160, 20.270], ["M9", 66.160, 8.270], ["M9", 66.160, 11.270], ["M9", 66.160, 14.270], ["M9", 66.160, 17.270], ["M9", 66.160, 20.270], ["M9", 78.160, 58.270], ["M9", 78.160, 61.270], ["M9", 78.160, 64.270], ["M9", 78.160, 67.270], ["M9", 78.160, 70.270], ["M9", 72.160, 58.270], ["M9", 72.160, 61.270], ["M9", 72.160, 64.270], ["M9", 72.160, 67.270], ["M9", 72.160, 70.270], ["M9", 66.160, 58.270], ["M9", 66.160, 61.270], ["M9", 66.160, 64.270], ["M9", 66.160, 67.270], ["M9", 66.160, 70.270], ["M9", 78.160, 108.270], ["M9", 78.160, 111.270], ["M9", 78.160, 114.270], ["M9", 78.160, 117.270], ["M9", 78.160, 120.270], ["M9", 72.160, 108.270], ["M9", 72.160, 111.270], ["M9", 72.160, 114.270], ["M9", 72.160, 117.270], ["M9", 72.160, 120.270], ["M9", 66.160, 108.270], ["M9", 66.160, 111.270], ["M9", 66.160, 114.270], ["M9", 66.160, 117.270], ["M9", 66.160, 120.270], ["M9", 78.160, 158.270], ["M9", 78.160, 161.270], ["M9", 78.160, 164.270], ["M9", 78.160, 167.270], ["M9", 78.160, 170.270], ["M9", 72.160, 158.270], ["M9", 72.160, 161.270], ["M9", 72.160, 164.270], ["M9", 72.160, 167.270], ["M9", 72.160, 170.270], ["M9", 66.160, 158.270], ["M9", 66.160, 161.270], ["M9", 66.160, 164.270], ["M9", 66.160, 167.270], ["M9", 66.160, 170.270], ["M9", 78.160, 208.270], ["M9", 78.160, 211.270], ["M9", 78.160, 214.270], ["M9", 78.160, 217.270], ["M9", 78.160, 220.270], ["M9", 72.160, 208.270], ["M9", 72.160, 211.270], ["M9", 72.160, 214.270], ["M9", 72.160, 217.270], ["M9", 72.160, 220.270], ["M9", 66.160, 208.270], ["M9", 66.160, 211.270], ["M9", 66.160, 214.270], ["M9", 66.160, 217.270], ["M9", 66.160, 220.270], ["M9", 78.160, 258.270], ["M9", 78.160, 261.270], ["M9", 78.160, 264.270], ["M9", 78.160, 267.270], ["M9", 78.160, 270.270], ["M9", 72.160, 258.270], ["M9", 72.160, 261.270], ["M9", 72.160, 264.270], ["M9", 72.160, 267.270], ["M9", 72.160, 270.270], ["M9", 66.160, 258.270], ["M9", 66.160, 261.270], ["M9", 66.160, 264.270], ["M9", 66.160, 267.270], ["M9", 66.160, 270.270], ["M9", 78.160, 308.270], ["M9", 78.160, 311.270], ["M9", 78.160, 314.270], ["M9", 78.160, 317.270], ["M9", 78.160, 320.270], ["M9", 72.160, 308.270], ["M9", 72.160, 311.270], ["M9", 72.160, 314.270], ["M9", 72.160, 317.270], ["M9", 72.160, 320.270], ["M9", 66.160, 308.270], ["M9", 66.160, 311.270], ["M9", 66.160, 314.270], ["M9", 66.160, 317.270], ["M9", 66.160, 320.270], ["M9", 78.160, 358.270], ["M9", 78.160, 361.270], ["M9", 78.160, 364.270], ["M9", 78.160, 367.270], ["M9", 78.160, 370.270], ["M9", 72.160, 358.270], ["M9", 72.160, 361.270], ["M9", 72.160, 364.270], ["M9", 72.160, 367.270], ["M9", 72.160, 370.270], ["M9", 66.160, 358.270], ["M9", 66.160, 361.270], ["M9", 66.160, 364.270], ["M9", 66.160, 367.270], ["M9", 66.160, 370.270], ["M9", 102.160, 33.270], ["M9", 102.160, 36.270], ["M9", 102.160, 39.270], ["M9", 102.160, 42.270], ["M9", 102.160, 45.270], ["M9", 96.160, 33.270], ["M9", 96.160, 36.270], ["M9", 96.160, 39.270], ["M9", 96.160, 42.270], ["M9", 96.160, 45.270], ["M9", 102.160, 83.270], ["M9", 102.160, 86.270], ["M9", 102.160, 89.270], ["M9", 102.160, 92.270], ["M9", 102.160, 95.270], ["M9", 96.160, 83.270], ["M9", 96.160, 86.270], ["M9", 96.160, 89.270], ["M9", 96.160, 92.270], ["M9", 96.160, 95.270], ["M9", 102.160, 133.270], ["M9", 102.160, 136.270], ["M9", 102.160, 139.270], ["M9", 102.160, 142.270], ["M9", 102.160, 145.270], ["M9", 96.160, 133.270], ["M9", 96.160, 136.270], ["M9", 96.160, 139.270], ["M9", 96.160, 142.270], ["M9", 96.160, 145.270], ["M9", 102.160, 183.270], ["M9", 102.160, 186.270], ["M9", 102.160, 189.270], ["M9", 102.160, 192.270], ["M9", 102.160, 195.270], ["M9", 96.160, 183.270], ["M9", 96.160, 186.270], ["M9", 96.160, 189.270], ["M9", 96.160, 192.270], ["M9", 96.160, 195.270], ["M9", 102.160, 233.270], ["M9", 102.160, 236.270], ["M9", 102.160, 239.270], ["M9", 102.160, 242.270], ["M9", 102.160, 245.270], ["M9", 96.160, 233.270], ["M9", 96.160, 236.270], ["M9", 96.160, 239.270], ["M9", 96.160, 242.270], ["M9", 96.160, 245.270], ["M9", 102.160, 283.270], ["M9", 102.160, 286.270], ["M9", 102.160, 289.270], ["M9", 102.160, 292.270], ["M9", 102.160, 295.270], ["M9", 96.160, 283.270], ["M9", 96.160, 286.270], ["M9", 96.160, 289.270], ["M9", 96.160, 292.270], ["M9", 96.160, 295.270], ["M9", 102.160, 333.270], ["M9", 102.160, 336.270], ["M9", 102.160, 339.270], ["M9", 102.160, 342.270], ["M9", 102.160, 345.270], ["M9", 96.160, 333.270], ["M9", 96.160, 336.270], ["M9", 96.160, 339.270], ["M9", 96.160, 342.270], ["M9", 96.160, 345.270], ["M9", 126.160, 8.270], ["M9", 126.160, 11.270], ["M9", 126.160, 14.270], ["M9", 126.160, 17.270], ["M9", 126.160, 20.270], ["M9", 120.160, 8.270], ["M9", 120.160, 11.270], ["M9", 120.160, 14.270], ["M9", 120.160, 17.270], ["M9", 120.160, 20.270], ["M9", 126.160, 58.270], ["M9", 126.160, 61.270], ["M9", 126.160, 64.270], ["M9", 126.160, 67.270], ["M9", 126.160, 70.270], ["M9", 120.160, 58.270], ["M9", 120.160, 61.270], ["M9", 120.160, 64.270], ["M9", 120.160, 67.270], ["M9", 120.160, 70.270], ["M9", 126.160, 108.270], ["M9", 126.160, 111.270], ["M9", 126.160, 114.270], ["M9", 126.160, 117.270], ["M9", 126.160, 120.270], ["M9", 120.160, 108.270], ["M9", 120.160, 111.270], ["M9", 120.160, 114.270], ["M9", 120.160, 117.270], ["M9", 120.160, 120.270], ["M9", 126.160, 158.270], ["M9", 126.160, 161.270], ["M9", 126.160, 164.270], ["M9", 126.160, 167.270], ["M9", 126.160, 170.270], ["M9", 120.160, 158.270], ["M9", 120.160, 161.270], ["M9", 120.160, 164.270], ["M9", 120.160, 167.270], ["M9", 120.160, 170.270], ["M9", 126.160, 208.270], ["M9", 126.160, 211.270], ["M9", 126.160, 214.270], ["M9", 126.160, 217.270], ["M9", 126.160, 220.270], ["M9", 120.160, 208.270], ["M9", 120.160, 211.270], ["M9", 120.160, 214.270], ["M9", 120.160, 217.270], ["M9", 120.160, 220.270], ["M9", 126.160, 258.270], ["M9", 126.160, 261.270], ["M9", 126.160, 264.270], ["M9", 126.160, 267.270], ["M9", 126.160, 270.270], ["M9", 120.160, 258.270], ["M9", 120.160, 261.270], ["M9", 120.160, 264.270], ["M9", 120.160, 267.270], ["M9", 120.160, 270.270], ["M9", 126.160, 308.270], ["M9", 126.160, 311.270], ["M9", 126.160, 314.270], ["M9", 126.160, 317.270], ["M9", 126.160, 320.270], ["M9", 120.160, 308.270], ["M9", 120.160, 311.270], ["M9", 120.160, 314.270], ["M9", 120.160, 317.270], ["M9", 120.160, 320.270], ["M9", 126.160, 358.270], ["M9", 126.160, 361.270], ["M9", 126.160, 364.270], ["M9", 126.160, 367.270], ["M9", 126.160, 370.270], ["M9", 120.160, 358.270], ["M9", 120.160, 361.270], ["M9", 120.160, 364.270], ["M9", 120.160, 367.270], ["M9", 120.160, 370.270]]
sources.VSS = [["M9", 27.160, 33.270], ["M9", 27.160, 36.270], ["M9", 27.160, 39.270], ["M9", 27.160, 42.270], ["M9", 27.160, 45.270], ["M9", 21.160, 33.270], ["M9", 21.160, 36.270], ["M9", 21.160, 39.270], ["M9", 21.160, 42.270], ["M9", 21.160, 45.270], ["M9", 27.160, 83.270], ["M9", 27.160, 86.270], ["M9", 27.160, 89.270], ["M9", 27.160, 92.270], ["M9", 27.160, 95.270], ["M9", 21.160, 83.270], ["M9", 21.160, 86.270], ["M9", 21.160, 89.270], ["M9", 21.160, 92.270], ["M9", 21.160, 95.270], ["M9", 27.160, 133.270], ["M9", 27.160, 136.270], ["M9", 27.160, 139.270], ["M9", 27.160, 142.270], ["M9", 27.160, 145.270], ["M9", 21.160, 133.270], ["M9", 21.160, 136.270], ["M9", 21.160, 139.270], ["M9", 21.160, 142.270], ["M9", 21.160, 145.270], ["M9", 27.160, 183.270], ["M9", 27.160, 186.270], ["M9", 27.160, 189.270], ["M9", 27.160, 192.270], ["M9", 27.160, 195.270], ["M9", 21.160, 183.270], ["M9", 21.160, 186.270], ["M9", 21.160, 189.270], ["M9", 21.160, 192.270], ["M9", 21.160, 195.270], ["M9", 27.160, 233.270], ["M9", 27.160, 236.270], ["M9", 27.160, 239.270], ["M9", 27.160, 242.270], ["M9", 27.160, 245.270], ["M9", 21.160, 233.270], ["M9", 21.160, 236.270], ["M9", 21.160, 239.270], ["M9", 21.160, 242.270], ["M9", 21.160, 245.270], ["M9", 27.160, 283.270], ["M9", 27.160, 286.270], ["M9", 27.160, 289.270], ["M9", 27.160, 292.270], ["M9", 27.160, 295.270], ["M9", 21.160, 283.270], ["M9", 21.160, 286.270], ["M9", 21.160, 289.270], ["M9", 21.160, 292.270], ["M9", 21.160, 295.270], ["M9", 27.160, 333.270], ["M9", 27.160, 336.270], ["M9", 27.160, 339.270], ["M9", 27.160, 342.270], ["M9", 27.160, 345.270], ["M9", 21.160, 333.270], ["M9", 21.160, 336.270], ["M9", 21.160, 339.270], ["M9", 21.160, 342.270], ["M9", 21.160, 345.270], ["M9", 51.160, 8.270], ["M9", 51.160, 11.270], ["M9", 51.160, 14.270], ["M9", 51.160, 17.270], ["M9", 51.160, 20.270], ["M9", 45.160, 8.270], ["M9", 45.160, 11.270], ["M9", 45.160, 14.270], ["M9", 45.160, 17.270], ["M9", 45.160, 20.270], ["M9", 51.160, 58.270], ["M9", 51.160, 61.270], ["M9", 51.160, 64.270], ["M9", 51.160, 67.270], ["M9", 51.160, 70.270], ["M9", 45.160, 58.270], ["M9", 45.160, 61.270], ["M9", 45.160, 64.270], ["M9", 45.160, 67.270], ["M9", 45.160, 70.270], ["M9", 51.160, 108.270], ["M9", 51.160, 111.270], ["M9", 51.160, 114.270], ["M9", 51.160, 117.270], ["M9", 51.160, 120.270], ["M9", 45.160, 108.270], ["M9", 45.160, 111.270], ["M9", 45.160, 114.270], ["M9", 45.160, 117.270], ["M9", 45.160, 120.270], ["M9", 51.160, 158.270], ["M9", 51.160, 161.270], ["M9", 51.160, 164.270], ["M9", 51.160, 167.270], ["M9", 51.160, 170.270], ["M9", 45.160, 158.270], ["M9", 45.160, 161.270], ["M9", 45.160, 164.270], ["M9", 45.160, 167.270], ["M9", 45.160, 170.270], ["M9", 51.160, 208.270], ["M9", 51.160, 211.270], ["M9", 51.160, 214.270], ["M9", 51.160, 217.270], ["M9", 51.160, 220.270], ["M9", 45.160, 208.270], ["M9", 45.160, 211.270], ["M9", 45.160, 214.270], ["M9", 45.160, 217.270], ["M9", 45.160, 220.270], ["M9", 51.160, 258.270], ["M9", 51.160, 261.270], ["M9", 51.160, 264.270], ["M9", 51.160, 267.270], ["M9", 51.160, 270.270], ["M9", 45.160, 258.270], ["M9", 45.160, 261.270], ["M9", 45.160, 264.270], ["M9", 45.160, 267.270], ["M9", 45.160, 270.270], ["M9", 51.160, 308.270], ["M9", 51.160, 311.270], ["M9", 51.160, 314.270], ["M9", 51.160, 317.270], ["M9", 51.160, 320.270], ["M9", 45.160, 308.270], ["M9", 45.160, 311.270], ["M9", 45.160, 314.270], ["M9", 45.160, 317.270], ["M9", 45.160, 320.270], ["M9", 51.160, 358.270], ["M9", 51.160, 361.270], ["M9", 51.160, 364.270], ["M9", 51.160, 367.270], ["M9", 51.160, 370.270], ["M9", 45.160, 358.270], ["M9", 45.160, 361.270], ["M9", 45.160, 364.270], ["M9", 45.160, 367.270], ["M9", 45.160, 370.270], ["M9", 81.160, 33.270], ["M9", 81.160, 36.270], ["M9", 81.160, 39.270], ["M9", 81.160, 42.270], ["M9", 81.160, 45.270], ["M9", 75.160, 33.270], ["M9", 75.160, 36.270], ["M9", 75.160, 39.270], ["M9", 75.160, 42.270], ["M9", 75.160, 45.270], ["M9", 69.160, 33.270], ["M9", 69.160, 36.270], ["M9", 69.160, 39.270], ["M9", 69.160, 42.270], ["M9", 69.160, 45.270], ["M9", 81.160, 83.270], ["M9", 81.160, 86.270], ["M9", 81.160, 89.270], ["M9", 81.160, 92.270], ["M9", 81.160, 95.270], ["M9", 75.160, 83.270], ["M9", 75.160, 86.270], ["M9", 75.160, 89.270], ["M9", 75.160, 92.270], ["M9", 75.160, 95.270], ["M9", 69.160, 83.270], ["M9", 69.160, 86.270], ["M9", 69.160, 89.270], ["M9", 69.160, 92.270], ["M9", 69.160, 95.270], ["M9", 81.160, 133.270], ["M9", 81.160, 136.270], ["M9", 81.160, 139.270], ["M9", 81.160, 142.270], ["M9", 81.160, 145.270], ["M9", 75.160, 133.270], ["M9", 75.160, 136.270], ["M9", 75.160, 139.270], ["M9", 75.160, 142.270], ["M9", 75.160, 145.270], ["M9", 69.160, 133.270], ["M9", 69.160, 136.270], ["M9", 69.160, 139.270], ["M9", 69.160, 142.270], ["M9", 69.160, 145.270], ["M9", 81.160, 183.270], ["M9", 81.160, 186.270], ["M9", 81.160, 189.270], ["M9", 81.160, 192.270], ["M9", 81.160, 195.270], ["M9", 75.160, 183.270], ["M9", 75.160, 186.270], ["M9", 75.160, 189.270], ["M9", 75.160, 192.270], ["M9", 75.160, 195.270], ["M9", 69.160, 183.270], ["M9", 69.160, 186.270], ["M9", 69.160, 189.270], ["M9", 69.160, 192.270], ["M9", 69.160, 195.270], ["M9", 81.160, 233.270], ["M9", 81.160, 236.270], ["M9", 81.160, 239.270], ["M9", 81.160, 242.270], ["M9", 81.160, 245.270], ["M9", 75.160, 233.270], ["M9", 75.160, 236.270], ["M9", 75.160, 239.270], ["M9", 75.160, 242.270], ["M9", 75.160, 245.270], ["M9", 69.160, 233.270], ["M9", 69.160, 236.270], ["M9", 69.160, 239.270], ["M9", 69.160, 242.270], ["M9", 69.160, 245.270], ["M9", 81.160, 283.270], ["M9", 81.160, 286.270], ["M9", 81.160, 289.270], ["M9", 81.160, 292.270], ["M9", 81.160, 295.270], ["M9", 75.160, 283.270], ["M9", 75.160, 286.270], ["M9", 75.160, 289.270], ["M9", 75.160, 292.270], ["M9", 75.160, 295.270], ["M9", 69.160, 283.270], ["M9", 69.160, 286.270], ["M9", 69.160, 289.270], ["M9", 69.160, 292.270], ["M9", 69.160, 295.270], ["M9", 81.160, 333.270], ["M9", 81.160, 336.270], ["M9", 81.160, 339.270], ["M9", 81.160, 342.270], ["M9", 81.160, 345.270], ["M9", 75.160, 333.270], ["M9", 75.160, 336.270], ["M9", 75.160, 339.270], ["M9", 75.160, 342.270], ["M9", 75.160, 345.270], ["M9", 69.160, 333.270], ["M9", 69.160, 336.270], ["M9", 69.160, 339.270], ["M9", 69.160, 342.270], ["M9", 69.160, 345.270], ["M9", 105.160, 8.270], ["M9", 105.160, 11.270], ["M9", 105.160, 14.270], ["M9", 105.160, 17.270], ["M9", 105.160, 20.270], ["M9", 99.160, 8.270], ["M9", 99.160, 11.270], ["M9", 99.160, 14.270], ["M9", 99.160, 17.270], ["M9", 99.160, 20.270], ["M9", 93.160, 8.270], ["M9", 93.160, 11.270], ["M9", 93.160, 14.270], ["M9", 93.160, 17.270], ["M9", 93.160, 20.270], ["M9", 105.160, 58.270], ["M9", 105.160, 61.270], ["M9", 105.160, 64.270], ["M9", 105.160, 67.270], ["M9", 105.160, 70.270], ["M9", 99.160, 58.270], ["M9", 99.160, 61.270], ["M9", 99.160, 64.270], ["M9", 99.160, 67.270], ["M9", 99.160, 70.270], ["M9", 93.160, 58.270], ["M9", 93.160, 61.270], ["M9", 93.160, 64.270], ["M9", 93.160, 67.270], ["M9", 93.160, 70.270], ["M9", 105.160, 108.270], ["M9", 105.160, 111.270], ["M9", 105.160, 114.270], ["M9", 105.160, 117.270], ["M9", 105.160, 120.270], ["M9", 99.160, 108.270], ["M9", 99.160, 111.270], ["M9", 99.160, 114.270], ["M9", 99.160, 117.270], ["M9", 99.160, 120.270], ["M9", 93.160, 108.270], ["M9", 93.160, 111.270], ["M9", 93.160, 114.270], ["M9", 93.160, 117.270], ["M9", 93.160, 120.270], ["M9", 105.160, 158.270], ["M9", 105.160, 161.270], ["M9", 105.160, 164.270], ["M9", 105.160, 167.270], ["M9", 105.160, 170.270], ["M9", 99.160, 158.270], ["M9", 99.160, 161.270], ["M9", 99.160, 164.270], ["M9", 99.160, 167.270], ["M9", 99.160, 170.270], ["M9", 93.160, 158.270], ["M9", 93.160, 161.270], ["M9", 93.160, 164.270], ["M9", 93.160, 167.270], ["M9", 93.160, 170.270], ["M9", 105.160, 208.270], ["M9", 105.160, 211.270], ["M9", 105.160, 214.270], ["M9", 105.160, 217.270], ["M9", 105.160, 220.270], ["M9", 99.160, 208.270], ["M9", 99.160, 211.270], ["M9", 99.160, 214.270], ["M9", 99.160, 217.270], ["M9", 99.160, 220.270], ["M9", 93.160, 208.270], ["M9", 93.160, 211.270], ["M9", 93.160, 214.270], ["M9", 93.160, 217.270], ["M9", 93.160, 220.270], ["M9", 105.160, 258.270], ["M9", 105.160, 261.270], ["M9", 105.160, 264.270], ["M9", 105.160, 267.270], ["M9", 105.160, 270.270], ["M9", 99.160, 258.270], ["M9", 99.160, 261.270], ["M9", 99.160, 264.270], ["M9", 99.160, 267.270], ["M9", 99.160, 270.270], ["M9", 93.160, 258.270], ["M9", 93.160, 261.270], ["M9", 93.160, 264.270], ["M9", 93.160, 267.270], ["M9", 93.160, 270.270], ["M9", 105.160, 308.270], ["M9", 105.160, 311.270], ["M9", 105.160, 314.270], ["M9", 105.160, 317.270], ["M9", 105.160, 320.270], ["M9", 99.160, 308.270], ["M9", 99.160, 311.270], ["M9", 99.160, 314.270], ["M9", 99.160, 317.270], ["M9", 99.160, 320.270], ["M9", 93.160, 308.270], ["M9", 93.160, 311.270], ["M9", 93.160, 314.270], ["M9", 93.160, 317.270], ["M9", 93.160, 320.270], ["M9", 105.160, 358.270], ["M9", 105.160, 361.270], ["M9", 105.160, 364.270], ["M9", 105.160, 367.270], ["M9", 105.160, 370.270], ["M9", 99.160, 358.270], ["M9", 99.160, 361.270], ["M9", 99.160, 364.270], ["M9", 99.160, 367.270], ["M9", 99.160, 370.270], ["M9", 93.160, 358.270], ["M9", 93.160, 361.270], ["M9", 93.160, 364.270], ["M9", 93.160, 367.270], ["M9", 93.160, 370.270], ["M9", 129.160, 33.270], ["M9", 129.160, 36.270], ["M9", 129.160, 39.270], ["M9", 129.160, 42.270], ["M9", 129.160, 45.270], ["M9", 123.160, 33.270], ["M9", 123.160, 36.270], ["M9", 123.160, 39.270], ["M9", 123.160, 42.270], ["M9", 123.160, 45.270], ["M9", 117.160, 33.270], ["M9", 117.160, 36.270], ["M9", 117.160, 39.270], ["M9", 117.160, 42.270], ["M9", 117.160, 45.270], ["M9", 129.160, 83.270], ["M9", 129.160, 86.270], ["M9", 129.160, 89.270], ["M9", 129.160, 92.270], ["M9", 129.160, 95.270], ["M9", 123.160, 83.270], ["M9", 123.160, 86.270], ["M9", 123.160, 89.270], ["M9", 123.160, 92.270], ["M9", 123.160, 95.270], ["M9", 117.160, 83.270], ["M9", 117.160, 86.270], ["M9", 117.160, 89.270], ["M9", 117.160, 92.270], ["M9", 117.160, 95.270], ["M9", 129.160, 133.270], ["M9", 129.160, 136.270], ["M9", 129.160, 139.270], ["M9", 129.160, 142.270], ["M9", 129.160, 145.270], ["M9", 123.160, 133.270], ["M9", 123.160, 136.270], ["M9", 123.160, 139.270], ["M9", 123.160, 142.270], ["M9", 123.160, 145.270], ["M9", 117.160, 133.270], ["M9", 117.160, 136.270], ["M9", 117.160, 139.270], ["M9", 117.160, 142.270], ["M9", 117.160, 145.270], ["M9", 129.160, 183.270], ["M9", 129.160, 186.270], ["M9", 129.160, 189.270], ["M9", 129.160, 192.270], ["M9", 129.160, 195.270], ["M9", 123.160, 183.270], ["M9", 123.160, 186.270], ["M9", 123.160, 189.270], ["M9", 123.160, 192.270], ["M9", 123.160, 195.270], ["M9", 117.160, 183.270], ["M9", 117.160, 186.270], ["M9", 117.160, 189.270], ["M9", 117.160, 192.270], ["M9", 117.160, 195.270], ["M9", 129.160, 233.270], ["M9", 129.160, 236.270], ["M9", 129.160, 239.270], ["M9", 129.160, 242.270], ["M9", 129.160, 245.270], ["M9", 123.160, 233.270], ["M9", 123.160, 236.270], ["M9", 123.160, 239.270], ["M9", 123.160, 242.270], ["M9", 123.160, 245.270], ["M9", 117.160, 233.270], ["M9", 117.160, 236.270], ["M9", 117.160, 239.270], ["M9", 117.160, 242.270], ["M9", 117.160, 245.270], ["M9", 129.160, 283.270], ["M9", 129.160, 286.270], ["M9", 129.160, 289.270], ["M9", 129.160, 292.270], ["M9", 129.160, 295.270], ["M9", 123.160, 283.270], ["M9", 123.160, 286.270], ["M9", 123.160, 289.270], ["M9", 123.160, 292.270], ["M9", 123.160, 295.270], ["M9", 117.160, 283.270], ["M9", 117.160, 286.270], ["M9", 117.160, 289.270], ["M9", 117.160, 292.270], ["M9", 117.160, 295.270], ["M9", 129.160, 333.270], ["M9", 129.160, 336.270], ["M9", 129.160, 339.270], ["M9", 129.160, 342.270], ["M9", 129.160, 345.270], ["M9", 123.160, 333.270], ["M9", 123.160, 336.270], ["M9", 123.160, 339.270], ["M9", 123.160, 342.270], ["M9", 123.160, 345.270], ["M9", 117.160, 333.270], ["M9", 117.160, 336.270], ["M9", 117.160, 339.270], ["M9", 117.160, 342.270], ["M9", 117.160, 345.270]]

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

# In shift each link clock port stands for clk behind the partition's own
# clock mux (constraints/helenium.shift.sdc), so it is held to clk's period
# and uncertainty in that mode.
[[timing.clock]]
name = "p*_lnk_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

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
