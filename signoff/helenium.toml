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
sources.VDD = [["M9", 24.160, 18.880], ["M9", 24.160, 21.880], ["M9", 24.160, 24.880], ["M9", 24.160, 27.880], ["M9", 24.160, 30.880], ["M9", 18.160, 18.880], ["M9", 18.160, 21.880], ["M9", 18.160, 24.880], ["M9", 18.160, 27.880], ["M9", 18.160, 30.880], ["M9", 12.160, 18.880], ["M9", 12.160, 21.880], ["M9", 12.160, 24.880], ["M9", 12.160, 27.880], ["M9", 12.160, 30.880], ["M9", 24.160, 68.880], ["M9", 24.160, 71.880], ["M9", 24.160, 74.880], ["M9", 24.160, 77.880], ["M9", 24.160, 80.880], ["M9", 18.160, 68.880], ["M9", 18.160, 71.880], ["M9", 18.160, 74.880], ["M9", 18.160, 77.880], ["M9", 18.160, 80.880], ["M9", 12.160, 68.880], ["M9", 12.160, 71.880], ["M9", 12.160, 74.880], ["M9", 12.160, 77.880], ["M9", 12.160, 80.880], ["M9", 24.160, 118.880], ["M9", 24.160, 121.880], ["M9", 24.160, 124.880], ["M9", 24.160, 127.880], ["M9", 24.160, 130.880], ["M9", 18.160, 118.880], ["M9", 18.160, 121.880], ["M9", 18.160, 124.880], ["M9", 18.160, 127.880], ["M9", 18.160, 130.880], ["M9", 12.160, 118.880], ["M9", 12.160, 121.880], ["M9", 12.160, 124.880], ["M9", 12.160, 127.880], ["M9", 12.160, 130.880], ["M9", 24.160, 168.880], ["M9", 24.160, 171.880], ["M9", 24.160, 174.880], ["M9", 24.160, 177.880], ["M9", 24.160, 180.880], ["M9", 18.160, 168.880], ["M9", 18.160, 171.880], ["M9", 18.160, 174.880], ["M9", 18.160, 177.880], ["M9", 18.160, 180.880], ["M9", 12.160, 168.880], ["M9", 12.160, 171.880], ["M9", 12.160, 174.880], ["M9", 12.160, 177.880], ["M9", 12.160, 180.880], ["M9", 24.160, 218.880], ["M9", 24.160, 221.880], ["M9", 24.160, 224.880], ["M9", 24.160, 227.880], ["M9", 24.160, 230.880], ["M9", 18.160, 218.880], ["M9", 18.160, 221.880], ["M9", 18.160, 224.880], ["M9", 18.160, 227.880], ["M9", 18.160, 230.880], ["M9", 12.160, 218.880], ["M9", 12.160, 221.880], ["M9", 12.160, 224.880], ["M9", 12.160, 227.880], ["M9", 12.160, 230.880], ["M9", 24.160, 268.880], ["M9", 24.160, 271.880], ["M9", 24.160, 274.880], ["M9", 24.160, 277.880], ["M9", 24.160, 280.880], ["M9", 18.160, 268.880], ["M9", 18.160, 271.880], ["M9", 18.160, 274.880], ["M9", 18.160, 277.880], ["M9", 18.160, 280.880], ["M9", 12.160, 268.880], ["M9", 12.160, 271.880], ["M9", 12.160, 274.880], ["M9", 12.160, 277.880], ["M9", 12.160, 280.880], ["M9", 24.160, 318.880], ["M9", 24.160, 321.880], ["M9", 24.160, 324.880], ["M9", 24.160, 327.880], ["M9", 24.160, 330.880], ["M9", 18.160, 318.880], ["M9", 18.160, 321.880], ["M9", 18.160, 324.880], ["M9", 18.160, 327.880], ["M9", 18.160, 330.880], ["M9", 12.160, 318.880], ["M9", 12.160, 321.880], ["M9", 12.160, 324.880], ["M9", 12.160, 327.880], ["M9", 12.160, 330.880], ["M9", 48.160, 43.880], ["M9", 48.160, 46.880], ["M9", 48.160, 49.880], ["M9", 48.160, 52.880], ["M9", 48.160, 55.880], ["M9", 42.160, 43.880], ["M9", 42.160, 46.880], ["M9", 42.160, 49.880], ["M9", 42.160, 52.880], ["M9", 42.160, 55.880], ["M9", 36.160, 43.880], ["M9", 36.160, 46.880], ["M9", 36.160, 49.880], ["M9", 36.160, 52.880], ["M9", 36.160, 55.880], ["M9", 48.160, 93.880], ["M9", 48.160, 96.880], ["M9", 48.160, 99.880], ["M9", 48.160, 102.880], ["M9", 48.160, 105.880], ["M9", 42.160, 93.880], ["M9", 42.160, 96.880], ["M9", 42.160, 99.880], ["M9", 42.160, 102.880], ["M9", 42.160, 105.880], ["M9", 36.160, 93.880], ["M9", 36.160, 96.880], ["M9", 36.160, 99.880], ["M9", 36.160, 102.880], ["M9", 36.160, 105.880], ["M9", 48.160, 143.880], ["M9", 48.160, 146.880], ["M9", 48.160, 149.880], ["M9", 48.160, 152.880], ["M9", 48.160, 155.880], ["M9", 42.160, 143.880], ["M9", 42.160, 146.880], ["M9", 42.160, 149.880], ["M9", 42.160, 152.880], ["M9", 42.160, 155.880], ["M9", 36.160, 143.880], ["M9", 36.160, 146.880], ["M9", 36.160, 149.880], ["M9", 36.160, 152.880], ["M9", 36.160, 155.880], ["M9", 48.160, 193.880], ["M9", 48.160, 196.880], ["M9", 48.160, 199.880], ["M9", 48.160, 202.880], ["M9", 48.160, 205.880], ["M9", 42.160, 193.880], ["M9", 42.160, 196.880], ["M9", 42.160, 199.880], ["M9", 42.160, 202.880], ["M9", 42.160, 205.880], ["M9", 36.160, 193.880], ["M9", 36.160, 196.880], ["M9", 36.160, 199.880], ["M9", 36.160, 202.880], ["M9", 36.160, 205.880], ["M9", 48.160, 243.880], ["M9", 48.160, 246.880], ["M9", 48.160, 249.880], ["M9", 48.160, 252.880], ["M9", 48.160, 255.880], ["M9", 42.160, 243.880], ["M9", 42.160, 246.880], ["M9", 42.160, 249.880], ["M9", 42.160, 252.880], ["M9", 42.160, 255.880], ["M9", 36.160, 243.880], ["M9", 36.160, 246.880], ["M9", 36.160, 249.880], ["M9", 36.160, 252.880], ["M9", 36.160, 255.880], ["M9", 48.160, 293.880], ["M9", 48.160, 296.880], ["M9", 48.160, 299.880], ["M9", 48.160, 302.880], ["M9", 48.160, 305.880], ["M9", 42.160, 293.880], ["M9", 42.160, 296.880], ["M9", 42.160, 299.880], ["M9", 42.160, 302.880], ["M9", 42.160, 305.880], ["M9", 36.160, 293.880], ["M9", 36.160, 296.880], ["M9", 36.160, 299.880], ["M9", 36.160, 302.880], ["M9", 36.160, 305.880], ["M9", 48.160, 343.880], ["M9", 48.160, 346.880], ["M9", 48.160, 349.880], ["M9", 48.160, 352.880], ["M9", 48.160, 355.880], ["M9", 42.160, 343.880], ["M9", 42.160, 346.880], ["M9", 42.160, 349.880], ["M9", 42.160, 352.880], ["M9", 42.160, 355.880], ["M9", 36.160, 343.880], ["M9", 36.160, 346.880], ["M9", 36.160, 349.880], ["M9", 36.160, 352.880], ["M9", 36.160, 355.880], ["M9", 72.160, 18.880], ["M9", 72.160, 21.880], ["M9", 72.160, 24.880], ["M9", 72.160, 27.880], ["M9", 72.160, 30.880], ["M9", 66.160, 18.880], ["M9", 66.160, 21.880], ["M9", 66.160, 24.880], ["M9", 66.160, 27.880], ["M9", 66.160, 30.880], ["M9", 60.160, 18.880], ["M9", 60.160, 21.880], ["M9", 60.160, 24.880], ["M9", 60.160, 27.880], ["M9", 60.160, 30.880], ["M9", 72.160, 68.880], ["M9", 72.160, 71.880], ["M9", 72.160, 74.880], ["M9", 72.160, 77.880], ["M9", 72.160, 80.880], ["M9", 66.160, 68.880], ["M9", 66.160, 71.880], ["M9", 66.160, 74.880], ["M9", 66.160, 77.880], ["M9", 66.160, 80.880], ["M9", 60.160, 68.880], ["M9", 60.160, 71.880], ["M9", 60.160, 74.880], ["M9", 60.160, 77.880], ["M9", 60.160, 80.880], ["M9", 72.160, 118.880], ["M9", 72.160, 121.880], ["M9", 72.160, 124.880], ["M9", 72.160, 127.880], ["M9", 72.160, 130.880], ["M9", 66.160, 118.880], ["M9", 66.160, 121.880], ["M9", 66.160, 124.880], ["M9", 66.160, 127.880], ["M9", 66.160, 130.880], ["M9", 60.160, 118.880], ["M9", 60.160, 121.880], ["M9", 60.160, 124.880], ["M9", 60.160, 127.880], ["M9", 60.160, 130.880], ["M9", 72.160, 168.880], ["M9", 72.160, 171.880], ["M9", 72.160, 174.880], ["M9", 72.160, 177.880], ["M9", 72.160, 180.880], ["M9", 66.160, 168.880], ["M9", 66.160, 171.880], ["M9", 66.160, 174.880], ["M9", 66.160, 177.880], ["M9", 66.160, 180.880], ["M9", 60.160, 168.880], ["M9", 60.160, 171.880], ["M9", 60.160, 174.880], ["M9", 60.160, 177.880], ["M9", 60.160, 180.880], ["M9", 72.160, 218.880], ["M9", 72.160, 221.880], ["M9", 72.160, 224.880], ["M9", 72.160, 227.880], ["M9", 72.160, 230.880], ["M9", 66.160, 218.880], ["M9", 66.160, 221.880], ["M9", 66.160, 224.880], ["M9", 66.160, 227.880], ["M9", 66.160, 230.880], ["M9", 60.160, 218.880], ["M9", 60.160, 221.880], ["M9", 60.160, 224.880], ["M9", 60.160, 227.880], ["M9", 60.160, 230.880], ["M9", 72.160, 268.880], ["M9", 72.160, 271.880], ["M9", 72.160, 274.880], ["M9", 72.160, 277.880], ["M9", 72.160, 280.880], ["M9", 66.160, 268.880], ["M9", 66.160, 271.880], ["M9", 66.160, 274.880], ["M9", 66.160, 277.880], ["M9", 66.160, 280.880], ["M9", 60.160, 268.880], ["M9", 60.160, 271.880], ["M9", 60.160, 274.880], ["M9", 60.160, 277.880], ["M9", 60.160, 280.880], ["M9", 72.160, 318.880], ["M9", 72.160, 321.880], ["M9", 72.160, 324.880], ["M9", 72.160, 327.880], ["M9", 72.160, 330.880], ["M9", 66.160, 318.880], ["M9", 66.160, 321.880], ["M9", 66.160, 324.880], ["M9", 66.160, 327.880], ["M9", 66.160, 330.880], ["M9", 60.160, 318.880], ["M9", 60.160, 321.880], ["M9", 60.160, 324.880], ["M9", 60.160, 327.880], ["M9", 60.160, 330.880], ["M9", 96.160, 43.880], ["M9", 96.160, 46.880], ["M9", 96.160, 49.880], ["M9", 96.160, 52.880], ["M9", 96.160, 55.880], ["M9", 90.160, 43.880], ["M9", 90.160, 46.880], ["M9", 90.160, 49.880], ["M9", 90.160, 52.880], ["M9", 90.160, 55.880], ["M9", 96.160, 93.880], ["M9", 96.160, 96.880], ["M9", 96.160, 99.880], ["M9", 96.160, 102.880], ["M9", 96.160, 105.880], ["M9", 90.160, 93.880], ["M9", 90.160, 96.880], ["M9", 90.160, 99.880], ["M9", 90.160, 102.880], ["M9", 90.160, 105.880], ["M9", 96.160, 143.880], ["M9", 96.160, 146.880], ["M9", 96.160, 149.880], ["M9", 96.160, 152.880], ["M9", 96.160, 155.880], ["M9", 90.160, 143.880], ["M9", 90.160, 146.880], ["M9", 90.160, 149.880], ["M9", 90.160, 152.880], ["M9", 90.160, 155.880], ["M9", 96.160, 193.880], ["M9", 96.160, 196.880], ["M9", 96.160, 199.880], ["M9", 96.160, 202.880], ["M9", 96.160, 205.880], ["M9", 90.160, 193.880], ["M9", 90.160, 196.880], ["M9", 90.160, 199.880], ["M9", 90.160, 202.880], ["M9", 90.160, 205.880], ["M9", 96.160, 243.880], ["M9", 96.160, 246.880], ["M9", 96.160, 249.880], ["M9", 96.160, 252.880], ["M9", 96.160, 255.880], ["M9", 90.160, 243.880], ["M9", 90.160, 246.880], ["M9", 90.160, 249.880], ["M9", 90.160, 252.880], ["M9", 90.160, 255.880], ["M9", 96.160, 293.880], ["M9", 96.160, 296.880], ["M9", 96.160, 299.880], ["M9", 96.160, 302.880], ["M9", 96.160, 305.880], ["M9", 90.160, 293.880], ["M9", 90.160, 296.880], ["M9", 90.160, 299.880], ["M9", 90.160, 302.880], ["M9", 90.160, 305.880], ["M9", 96.160, 343.880], ["M9", 96.160, 346.880], ["M9", 96.160, 349.880], ["M9", 96.160, 352.880], ["M9", 96.160, 355.880], ["M9", 90.160, 343.880], ["M9", 90.160, 346.880], ["M9", 90.160, 349.880], ["M9", 90.160, 352.880], ["M9", 90.160, 355.880], ["M9", 120.160, 18.880], ["M9", 120.160, 21.880], ["M9", 120.160, 24.880], ["M9", 120.160, 27.880], ["M9", 120.160, 30.880], ["M9", 114.160, 18.880], ["M9", 114.160, 21.880], ["M9", 114.160, 24.880], ["M9", 114.160, 27.880], ["M9", 114.160, 30.880], ["M9", 120.160, 68.880], ["M9", 120.160, 71.880], ["M9", 120.160, 74.880], ["M9", 120.160, 77.880], ["M9", 120.160, 80.880], ["M9", 114.160, 68.880], ["M9", 114.160, 71.880], ["M9", 114.160, 74.880], ["M9", 114.160, 77.880], ["M9", 114.160, 80.880], ["M9", 120.160, 118.880], ["M9", 120.160, 121.880], ["M9", 120.160, 124.880], ["M9", 120.160, 127.880], ["M9", 120.160, 130.880], ["M9", 114.160, 118.880], ["M9", 114.160, 121.880], ["M9", 114.160, 124.880], ["M9", 114.160, 127.880], ["M9", 114.160, 130.880], ["M9", 120.160, 168.880], ["M9", 120.160, 171.880], ["M9", 120.160, 174.880], ["M9", 120.160, 177.880], ["M9", 120.160, 180.880], ["M9", 114.160, 168.880], ["M9", 114.160, 171.880], ["M9", 114.160, 174.880], ["M9", 114.160, 177.880], ["M9", 114.160, 180.880], ["M9", 120.160, 218.880], ["M9", 120.160, 221.880], ["M9", 120.160, 224.880], ["M9", 120.160, 227.880], ["M9", 120.160, 230.880], ["M9", 114.160, 218.880], ["M9", 114.160, 221.880], ["M9", 114.160, 224.880], ["M9", 114.160, 227.880], ["M9", 114.160, 230.880], ["M9", 120.160, 268.880], ["M9", 120.160, 271.880], ["M9", 120.160, 274.880], ["M9", 120.160, 277.880], ["M9", 120.160, 280.880], ["M9", 114.160, 268.880], ["M9", 114.160, 271.880], ["M9", 114.160, 274.880], ["M9", 114.160, 277.880], ["M9", 114.160, 280.880], ["M9", 120.160, 318.880], ["M9", 120.160, 321.880], ["M9", 120.160, 324.880], ["M9", 120.160, 327.880], ["M9", 120.160, 330.880], ["M9", 114.160, 318.880], ["M9", 114.160, 321.880], ["M9", 114.160, 324.880], ["M9", 114.160, 327.880], ["M9", 114.160, 330.880]]
sources.VSS = [["M9", 21.160, 43.880], ["M9", 21.160, 46.880], ["M9", 21.160, 49.880], ["M9", 21.160, 52.880], ["M9", 21.160, 55.880], ["M9", 15.160, 43.880], ["M9", 15.160, 46.880], ["M9", 15.160, 49.880], ["M9", 15.160, 52.880], ["M9", 15.160, 55.880], ["M9", 21.160, 93.880], ["M9", 21.160, 96.880], ["M9", 21.160, 99.880], ["M9", 21.160, 102.880], ["M9", 21.160, 105.880], ["M9", 15.160, 93.880], ["M9", 15.160, 96.880], ["M9", 15.160, 99.880], ["M9", 15.160, 102.880], ["M9", 15.160, 105.880], ["M9", 21.160, 143.880], ["M9", 21.160, 146.880], ["M9", 21.160, 149.880], ["M9", 21.160, 152.880], ["M9", 21.160, 155.880], ["M9", 15.160, 143.880], ["M9", 15.160, 146.880], ["M9", 15.160, 149.880], ["M9", 15.160, 152.880], ["M9", 15.160, 155.880], ["M9", 21.160, 193.880], ["M9", 21.160, 196.880], ["M9", 21.160, 199.880], ["M9", 21.160, 202.880], ["M9", 21.160, 205.880], ["M9", 15.160, 193.880], ["M9", 15.160, 196.880], ["M9", 15.160, 199.880], ["M9", 15.160, 202.880], ["M9", 15.160, 205.880], ["M9", 21.160, 243.880], ["M9", 21.160, 246.880], ["M9", 21.160, 249.880], ["M9", 21.160, 252.880], ["M9", 21.160, 255.880], ["M9", 15.160, 243.880], ["M9", 15.160, 246.880], ["M9", 15.160, 249.880], ["M9", 15.160, 252.880], ["M9", 15.160, 255.880], ["M9", 21.160, 293.880], ["M9", 21.160, 296.880], ["M9", 21.160, 299.880], ["M9", 21.160, 302.880], ["M9", 21.160, 305.880], ["M9", 15.160, 293.880], ["M9", 15.160, 296.880], ["M9", 15.160, 299.880], ["M9", 15.160, 302.880], ["M9", 15.160, 305.880], ["M9", 21.160, 343.880], ["M9", 21.160, 346.880], ["M9", 21.160, 349.880], ["M9", 21.160, 352.880], ["M9", 21.160, 355.880], ["M9", 15.160, 343.880], ["M9", 15.160, 346.880], ["M9", 15.160, 349.880], ["M9", 15.160, 352.880], ["M9", 15.160, 355.880], ["M9", 45.160, 18.880], ["M9", 45.160, 21.880], ["M9", 45.160, 24.880], ["M9", 45.160, 27.880], ["M9", 45.160, 30.880], ["M9", 39.160, 18.880], ["M9", 39.160, 21.880], ["M9", 39.160, 24.880], ["M9", 39.160, 27.880], ["M9", 39.160, 30.880], ["M9", 45.160, 68.880], ["M9", 45.160, 71.880], ["M9", 45.160, 74.880], ["M9", 45.160, 77.880], ["M9", 45.160, 80.880], ["M9", 39.160, 68.880], ["M9", 39.160, 71.880], ["M9", 39.160, 74.880], ["M9", 39.160, 77.880], ["M9", 39.160, 80.880], ["M9", 45.160, 118.880], ["M9", 45.160, 121.880], ["M9", 45.160, 124.880], ["M9", 45.160, 127.880], ["M9", 45.160, 130.880], ["M9", 39.160, 118.880], ["M9", 39.160, 121.880], ["M9", 39.160, 124.880], ["M9", 39.160, 127.880], ["M9", 39.160, 130.880], ["M9", 45.160, 168.880], ["M9", 45.160, 171.880], ["M9", 45.160, 174.880], ["M9", 45.160, 177.880], ["M9", 45.160, 180.880], ["M9", 39.160, 168.880], ["M9", 39.160, 171.880], ["M9", 39.160, 174.880], ["M9", 39.160, 177.880], ["M9", 39.160, 180.880], ["M9", 45.160, 218.880], ["M9", 45.160, 221.880], ["M9", 45.160, 224.880], ["M9", 45.160, 227.880], ["M9", 45.160, 230.880], ["M9", 39.160, 218.880], ["M9", 39.160, 221.880], ["M9", 39.160, 224.880], ["M9", 39.160, 227.880], ["M9", 39.160, 230.880], ["M9", 45.160, 268.880], ["M9", 45.160, 271.880], ["M9", 45.160, 274.880], ["M9", 45.160, 277.880], ["M9", 45.160, 280.880], ["M9", 39.160, 268.880], ["M9", 39.160, 271.880], ["M9", 39.160, 274.880], ["M9", 39.160, 277.880], ["M9", 39.160, 280.880], ["M9", 45.160, 318.880], ["M9", 45.160, 321.880], ["M9", 45.160, 324.880], ["M9", 45.160, 327.880], ["M9", 45.160, 330.880], ["M9", 39.160, 318.880], ["M9", 39.160, 321.880], ["M9", 39.160, 324.880], ["M9", 39.160, 327.880], ["M9", 39.160, 330.880], ["M9", 75.160, 43.880], ["M9", 75.160, 46.880], ["M9", 75.160, 49.880], ["M9", 75.160, 52.880], ["M9", 75.160, 55.880], ["M9", 69.160, 43.880], ["M9", 69.160, 46.880], ["M9", 69.160, 49.880], ["M9", 69.160, 52.880], ["M9", 69.160, 55.880], ["M9", 63.160, 43.880], ["M9", 63.160, 46.880], ["M9", 63.160, 49.880], ["M9", 63.160, 52.880], ["M9", 63.160, 55.880], ["M9", 75.160, 93.880], ["M9", 75.160, 96.880], ["M9", 75.160, 99.880], ["M9", 75.160, 102.880], ["M9", 75.160, 105.880], ["M9", 69.160, 93.880], ["M9", 69.160, 96.880], ["M9", 69.160, 99.880], ["M9", 69.160, 102.880], ["M9", 69.160, 105.880], ["M9", 63.160, 93.880], ["M9", 63.160, 96.880], ["M9", 63.160, 99.880], ["M9", 63.160, 102.880], ["M9", 63.160, 105.880], ["M9", 75.160, 143.880], ["M9", 75.160, 146.880], ["M9", 75.160, 149.880], ["M9", 75.160, 152.880], ["M9", 75.160, 155.880], ["M9", 69.160, 143.880], ["M9", 69.160, 146.880], ["M9", 69.160, 149.880], ["M9", 69.160, 152.880], ["M9", 69.160, 155.880], ["M9", 63.160, 143.880], ["M9", 63.160, 146.880], ["M9", 63.160, 149.880], ["M9", 63.160, 152.880], ["M9", 63.160, 155.880], ["M9", 75.160, 193.880], ["M9", 75.160, 196.880], ["M9", 75.160, 199.880], ["M9", 75.160, 202.880], ["M9", 75.160, 205.880], ["M9", 69.160, 193.880], ["M9", 69.160, 196.880], ["M9", 69.160, 199.880], ["M9", 69.160, 202.880], ["M9", 69.160, 205.880], ["M9", 63.160, 193.880], ["M9", 63.160, 196.880], ["M9", 63.160, 199.880], ["M9", 63.160, 202.880], ["M9", 63.160, 205.880], ["M9", 75.160, 243.880], ["M9", 75.160, 246.880], ["M9", 75.160, 249.880], ["M9", 75.160, 252.880], ["M9", 75.160, 255.880], ["M9", 69.160, 243.880], ["M9", 69.160, 246.880], ["M9", 69.160, 249.880], ["M9", 69.160, 252.880], ["M9", 69.160, 255.880], ["M9", 63.160, 243.880], ["M9", 63.160, 246.880], ["M9", 63.160, 249.880], ["M9", 63.160, 252.880], ["M9", 63.160, 255.880], ["M9", 75.160, 293.880], ["M9", 75.160, 296.880], ["M9", 75.160, 299.880], ["M9", 75.160, 302.880], ["M9", 75.160, 305.880], ["M9", 69.160, 293.880], ["M9", 69.160, 296.880], ["M9", 69.160, 299.880], ["M9", 69.160, 302.880], ["M9", 69.160, 305.880], ["M9", 63.160, 293.880], ["M9", 63.160, 296.880], ["M9", 63.160, 299.880], ["M9", 63.160, 302.880], ["M9", 63.160, 305.880], ["M9", 75.160, 343.880], ["M9", 75.160, 346.880], ["M9", 75.160, 349.880], ["M9", 75.160, 352.880], ["M9", 75.160, 355.880], ["M9", 69.160, 343.880], ["M9", 69.160, 346.880], ["M9", 69.160, 349.880], ["M9", 69.160, 352.880], ["M9", 69.160, 355.880], ["M9", 63.160, 343.880], ["M9", 63.160, 346.880], ["M9", 63.160, 349.880], ["M9", 63.160, 352.880], ["M9", 63.160, 355.880], ["M9", 99.160, 18.880], ["M9", 99.160, 21.880], ["M9", 99.160, 24.880], ["M9", 99.160, 27.880], ["M9", 99.160, 30.880], ["M9", 93.160, 18.880], ["M9", 93.160, 21.880], ["M9", 93.160, 24.880], ["M9", 93.160, 27.880], ["M9", 93.160, 30.880], ["M9", 87.160, 18.880], ["M9", 87.160, 21.880], ["M9", 87.160, 24.880], ["M9", 87.160, 27.880], ["M9", 87.160, 30.880], ["M9", 99.160, 68.880], ["M9", 99.160, 71.880], ["M9", 99.160, 74.880], ["M9", 99.160, 77.880], ["M9", 99.160, 80.880], ["M9", 93.160, 68.880], ["M9", 93.160, 71.880], ["M9", 93.160, 74.880], ["M9", 93.160, 77.880], ["M9", 93.160, 80.880], ["M9", 87.160, 68.880], ["M9", 87.160, 71.880], ["M9", 87.160, 74.880], ["M9", 87.160, 77.880], ["M9", 87.160, 80.880], ["M9", 99.160, 118.880], ["M9", 99.160, 121.880], ["M9", 99.160, 124.880], ["M9", 99.160, 127.880], ["M9", 99.160, 130.880], ["M9", 93.160, 118.880], ["M9", 93.160, 121.880], ["M9", 93.160, 124.880], ["M9", 93.160, 127.880], ["M9", 93.160, 130.880], ["M9", 87.160, 118.880], ["M9", 87.160, 121.880], ["M9", 87.160, 124.880], ["M9", 87.160, 127.880], ["M9", 87.160, 130.880], ["M9", 99.160, 168.880], ["M9", 99.160, 171.880], ["M9", 99.160, 174.880], ["M9", 99.160, 177.880], ["M9", 99.160, 180.880], ["M9", 93.160, 168.880], ["M9", 93.160, 171.880], ["M9", 93.160, 174.880], ["M9", 93.160, 177.880], ["M9", 93.160, 180.880], ["M9", 87.160, 168.880], ["M9", 87.160, 171.880], ["M9", 87.160, 174.880], ["M9", 87.160, 177.880], ["M9", 87.160, 180.880], ["M9", 99.160, 218.880], ["M9", 99.160, 221.880], ["M9", 99.160, 224.880], ["M9", 99.160, 227.880], ["M9", 99.160, 230.880], ["M9", 93.160, 218.880], ["M9", 93.160, 221.880], ["M9", 93.160, 224.880], ["M9", 93.160, 227.880], ["M9", 93.160, 230.880], ["M9", 87.160, 218.880], ["M9", 87.160, 221.880], ["M9", 87.160, 224.880], ["M9", 87.160, 227.880], ["M9", 87.160, 230.880], ["M9", 99.160, 268.880], ["M9", 99.160, 271.880], ["M9", 99.160, 274.880], ["M9", 99.160, 277.880], ["M9", 99.160, 280.880], ["M9", 93.160, 268.880], ["M9", 93.160, 271.880], ["M9", 93.160, 274.880], ["M9", 93.160, 277.880], ["M9", 93.160, 280.880], ["M9", 87.160, 268.880], ["M9", 87.160, 271.880], ["M9", 87.160, 274.880], ["M9", 87.160, 277.880], ["M9", 87.160, 280.880], ["M9", 99.160, 318.880], ["M9", 99.160, 321.880], ["M9", 99.160, 324.880], ["M9", 99.160, 327.880], ["M9", 99.160, 330.880], ["M9", 93.160, 318.880], ["M9", 93.160, 321.880], ["M9", 93.160, 324.880], ["M9", 93.160, 327.880], ["M9", 93.160, 330.880], ["M9", 87.160, 318.880], ["M9", 87.160, 321.880], ["M9", 87.160, 324.880], ["M9", 87.160, 327.880], ["M9", 87.160, 330.880], ["M9", 123.160, 43.880], ["M9", 123.160, 46.880], ["M9", 123.160, 49.880], ["M9", 123.160, 52.880], ["M9", 123.160, 55.880], ["M9", 117.160, 43.880], ["M9", 117.160, 46.880], ["M9", 117.160, 49.880], ["M9", 117.160, 52.880], ["M9", 117.160, 55.880], ["M9", 111.160, 43.880], ["M9", 111.160, 46.880], ["M9", 111.160, 49.880], ["M9", 111.160, 52.880], ["M9", 111.160, 55.880], ["M9", 123.160, 93.880], ["M9", 123.160, 96.880], ["M9", 123.160, 99.880], ["M9", 123.160, 102.880], ["M9", 123.160, 105.880], ["M9", 117.160, 93.880], ["M9", 117.160, 96.880], ["M9", 117.160, 99.880], ["M9", 117.160, 102.880], ["M9", 117.160, 105.880], ["M9", 111.160, 93.880], ["M9", 111.160, 96.880], ["M9", 111.160, 99.880], ["M9", 111.160, 102.880], ["M9", 111.160, 105.880], ["M9", 123.160, 143.880], ["M9", 123.160, 146.880], ["M9", 123.160, 149.880], ["M9", 123.160, 152.880], ["M9", 123.160, 155.880], ["M9", 117.160, 143.880], ["M9", 117.160, 146.880], ["M9", 117.160, 149.880], ["M9", 117.160, 152.880], ["M9", 117.160, 155.880], ["M9", 111.160, 143.880], ["M9", 111.160, 146.880], ["M9", 111.160, 149.880], ["M9", 111.160, 152.880], ["M9", 111.160, 155.880], ["M9", 123.160, 193.880], ["M9", 123.160, 196.880], ["M9", 123.160, 199.880], ["M9", 123.160, 202.880], ["M9", 123.160, 205.880], ["M9", 117.160, 193.880], ["M9", 117.160, 196.880], ["M9", 117.160, 199.880], ["M9", 117.160, 202.880], ["M9", 117.160, 205.880], ["M9", 111.160, 193.880], ["M9", 111.160, 196.880], ["M9", 111.160, 199.880], ["M9", 111.160, 202.880], ["M9", 111.160, 205.880], ["M9", 123.160, 243.880], ["M9", 123.160, 246.880], ["M9", 123.160, 249.880], ["M9", 123.160, 252.880], ["M9", 123.160, 255.880], ["M9", 117.160, 243.880], ["M9", 117.160, 246.880], ["M9", 117.160, 249.880], ["M9", 117.160, 252.880], ["M9", 117.160, 255.880], ["M9", 111.160, 243.880], ["M9", 111.160, 246.880], ["M9", 111.160, 249.880], ["M9", 111.160, 252.880], ["M9", 111.160, 255.880], ["M9", 123.160, 293.880], ["M9", 123.160, 296.880], ["M9", 123.160, 299.880], ["M9", 123.160, 302.880], ["M9", 123.160, 305.880], ["M9", 117.160, 293.880], ["M9", 117.160, 296.880], ["M9", 117.160, 299.880], ["M9", 117.160, 302.880], ["M9", 117.160, 305.880], ["M9", 111.160, 293.880], ["M9", 111.160, 296.880], ["M9", 111.160, 299.880], ["M9", 111.160, 302.880], ["M9", 111.160, 305.880], ["M9", 123.160, 343.880], ["M9", 123.160, 346.880], ["M9", 123.160, 349.880], ["M9", 123.160, 352.880], ["M9", 123.160, 355.880], ["M9", 117.160, 343.880], ["M9", 117.160, 346.880], ["M9", 117.160, 349.880], ["M9", 117.160, 352.880], ["M9", 117.160, 355.880], ["M9", 111.160, 343.880], ["M9", 111.160, 346.880], ["M9", 111.160, 349.880], ["M9", 111.160, 352.880], ["M9", 111.160, 355.880]]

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
