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
sources.VDD = [["M9", 23.960, 18.880], ["M9", 23.960, 21.880], ["M9", 23.960, 24.880], ["M9", 23.960, 27.880], ["M9", 23.960, 30.880], ["M9", 17.960, 18.880], ["M9", 17.960, 21.880], ["M9", 17.960, 24.880], ["M9", 17.960, 27.880], ["M9", 17.960, 30.880], ["M9", 11.960, 18.880], ["M9", 11.960, 21.880], ["M9", 11.960, 24.880], ["M9", 11.960, 27.880], ["M9", 11.960, 30.880], ["M9", 23.960, 68.880], ["M9", 23.960, 71.880], ["M9", 23.960, 74.880], ["M9", 23.960, 77.880], ["M9", 23.960, 80.880], ["M9", 17.960, 68.880], ["M9", 17.960, 71.880], ["M9", 17.960, 74.880], ["M9", 17.960, 77.880], ["M9", 17.960, 80.880], ["M9", 11.960, 68.880], ["M9", 11.960, 71.880], ["M9", 11.960, 74.880], ["M9", 11.960, 77.880], ["M9", 11.960, 80.880], ["M9", 23.960, 118.880], ["M9", 23.960, 121.880], ["M9", 23.960, 124.880], ["M9", 23.960, 127.880], ["M9", 23.960, 130.880], ["M9", 17.960, 118.880], ["M9", 17.960, 121.880], ["M9", 17.960, 124.880], ["M9", 17.960, 127.880], ["M9", 17.960, 130.880], ["M9", 11.960, 118.880], ["M9", 11.960, 121.880], ["M9", 11.960, 124.880], ["M9", 11.960, 127.880], ["M9", 11.960, 130.880], ["M9", 23.960, 168.880], ["M9", 23.960, 171.880], ["M9", 23.960, 174.880], ["M9", 23.960, 177.880], ["M9", 23.960, 180.880], ["M9", 17.960, 168.880], ["M9", 17.960, 171.880], ["M9", 17.960, 174.880], ["M9", 17.960, 177.880], ["M9", 17.960, 180.880], ["M9", 11.960, 168.880], ["M9", 11.960, 171.880], ["M9", 11.960, 174.880], ["M9", 11.960, 177.880], ["M9", 11.960, 180.880], ["M9", 23.960, 218.880], ["M9", 23.960, 221.880], ["M9", 23.960, 224.880], ["M9", 23.960, 227.880], ["M9", 23.960, 230.880], ["M9", 17.960, 218.880], ["M9", 17.960, 221.880], ["M9", 17.960, 224.880], ["M9", 17.960, 227.880], ["M9", 17.960, 230.880], ["M9", 11.960, 218.880], ["M9", 11.960, 221.880], ["M9", 11.960, 224.880], ["M9", 11.960, 227.880], ["M9", 11.960, 230.880], ["M9", 23.960, 268.880], ["M9", 23.960, 271.880], ["M9", 23.960, 274.880], ["M9", 23.960, 277.880], ["M9", 23.960, 280.880], ["M9", 17.960, 268.880], ["M9", 17.960, 271.880], ["M9", 17.960, 274.880], ["M9", 17.960, 277.880], ["M9", 17.960, 280.880], ["M9", 11.960, 268.880], ["M9", 11.960, 271.880], ["M9", 11.960, 274.880], ["M9", 11.960, 277.880], ["M9", 11.960, 280.880], ["M9", 23.960, 318.880], ["M9", 23.960, 321.880], ["M9", 23.960, 324.880], ["M9", 23.960, 327.880], ["M9", 23.960, 330.880], ["M9", 17.960, 318.880], ["M9", 17.960, 321.880], ["M9", 17.960, 324.880], ["M9", 17.960, 327.880], ["M9", 17.960, 330.880], ["M9", 11.960, 318.880], ["M9", 11.960, 321.880], ["M9", 11.960, 324.880], ["M9", 11.960, 327.880], ["M9", 11.960, 330.880], ["M9", 47.960, 43.880], ["M9", 47.960, 46.880], ["M9", 47.960, 49.880], ["M9", 47.960, 52.880], ["M9", 47.960, 55.880], ["M9", 41.960, 43.880], ["M9", 41.960, 46.880], ["M9", 41.960, 49.880], ["M9", 41.960, 52.880], ["M9", 41.960, 55.880], ["M9", 35.960, 43.880], ["M9", 35.960, 46.880], ["M9", 35.960, 49.880], ["M9", 35.960, 52.880], ["M9", 35.960, 55.880], ["M9", 47.960, 93.880], ["M9", 47.960, 96.880], ["M9", 47.960, 99.880], ["M9", 47.960, 102.880], ["M9", 47.960, 105.880], ["M9", 41.960, 93.880], ["M9", 41.960, 96.880], ["M9", 41.960, 99.880], ["M9", 41.960, 102.880], ["M9", 41.960, 105.880], ["M9", 35.960, 93.880], ["M9", 35.960, 96.880], ["M9", 35.960, 99.880], ["M9", 35.960, 102.880], ["M9", 35.960, 105.880], ["M9", 47.960, 143.880], ["M9", 47.960, 146.880], ["M9", 47.960, 149.880], ["M9", 47.960, 152.880], ["M9", 47.960, 155.880], ["M9", 41.960, 143.880], ["M9", 41.960, 146.880], ["M9", 41.960, 149.880], ["M9", 41.960, 152.880], ["M9", 41.960, 155.880], ["M9", 35.960, 143.880], ["M9", 35.960, 146.880], ["M9", 35.960, 149.880], ["M9", 35.960, 152.880], ["M9", 35.960, 155.880], ["M9", 47.960, 193.880], ["M9", 47.960, 196.880], ["M9", 47.960, 199.880], ["M9", 47.960, 202.880], ["M9", 47.960, 205.880], ["M9", 41.960, 193.880], ["M9", 41.960, 196.880], ["M9", 41.960, 199.880], ["M9", 41.960, 202.880], ["M9", 41.960, 205.880], ["M9", 35.960, 193.880], ["M9", 35.960, 196.880], ["M9", 35.960, 199.880], ["M9", 35.960, 202.880], ["M9", 35.960, 205.880], ["M9", 47.960, 243.880], ["M9", 47.960, 246.880], ["M9", 47.960, 249.880], ["M9", 47.960, 252.880], ["M9", 47.960, 255.880], ["M9", 41.960, 243.880], ["M9", 41.960, 246.880], ["M9", 41.960, 249.880], ["M9", 41.960, 252.880], ["M9", 41.960, 255.880], ["M9", 35.960, 243.880], ["M9", 35.960, 246.880], ["M9", 35.960, 249.880], ["M9", 35.960, 252.880], ["M9", 35.960, 255.880], ["M9", 47.960, 293.880], ["M9", 47.960, 296.880], ["M9", 47.960, 299.880], ["M9", 47.960, 302.880], ["M9", 47.960, 305.880], ["M9", 41.960, 293.880], ["M9", 41.960, 296.880], ["M9", 41.960, 299.880], ["M9", 41.960, 302.880], ["M9", 41.960, 305.880], ["M9", 35.960, 293.880], ["M9", 35.960, 296.880], ["M9", 35.960, 299.880], ["M9", 35.960, 302.880], ["M9", 35.960, 305.880], ["M9", 47.960, 343.880], ["M9", 47.960, 346.880], ["M9", 47.960, 349.880], ["M9", 47.960, 352.880], ["M9", 47.960, 355.880], ["M9", 41.960, 343.880], ["M9", 41.960, 346.880], ["M9", 41.960, 349.880], ["M9", 41.960, 352.880], ["M9", 41.960, 355.880], ["M9", 35.960, 343.880], ["M9", 35.960, 346.880], ["M9", 35.960, 349.880], ["M9", 35.960, 352.880], ["M9", 35.960, 355.880], ["M9", 71.960, 18.880], ["M9", 71.960, 21.880], ["M9", 71.960, 24.880], ["M9", 71.960, 27.880], ["M9", 71.960, 30.880], ["M9", 65.960, 18.880], ["M9", 65.960, 21.880], ["M9", 65.960, 24.880], ["M9", 65.960, 27.880], ["M9", 65.960, 30.880], ["M9", 59.960, 18.880], ["M9", 59.960, 21.880], ["M9", 59.960, 24.880], ["M9", 59.960, 27.880], ["M9", 59.960, 30.880], ["M9", 71.960, 68.880], ["M9", 71.960, 71.880], ["M9", 71.960, 74.880], ["M9", 71.960, 77.880], ["M9", 71.960, 80.880], ["M9", 65.960, 68.880], ["M9", 65.960, 71.880], ["M9", 65.960, 74.880], ["M9", 65.960, 77.880], ["M9", 65.960, 80.880], ["M9", 59.960, 68.880], ["M9", 59.960, 71.880], ["M9", 59.960, 74.880], ["M9", 59.960, 77.880], ["M9", 59.960, 80.880], ["M9", 71.960, 118.880], ["M9", 71.960, 121.880], ["M9", 71.960, 124.880], ["M9", 71.960, 127.880], ["M9", 71.960, 130.880], ["M9", 65.960, 118.880], ["M9", 65.960, 121.880], ["M9", 65.960, 124.880], ["M9", 65.960, 127.880], ["M9", 65.960, 130.880], ["M9", 59.960, 118.880], ["M9", 59.960, 121.880], ["M9", 59.960, 124.880], ["M9", 59.960, 127.880], ["M9", 59.960, 130.880], ["M9", 71.960, 168.880], ["M9", 71.960, 171.880], ["M9", 71.960, 174.880], ["M9", 71.960, 177.880], ["M9", 71.960, 180.880], ["M9", 65.960, 168.880], ["M9", 65.960, 171.880], ["M9", 65.960, 174.880], ["M9", 65.960, 177.880], ["M9", 65.960, 180.880], ["M9", 59.960, 168.880], ["M9", 59.960, 171.880], ["M9", 59.960, 174.880], ["M9", 59.960, 177.880], ["M9", 59.960, 180.880], ["M9", 71.960, 218.880], ["M9", 71.960, 221.880], ["M9", 71.960, 224.880], ["M9", 71.960, 227.880], ["M9", 71.960, 230.880], ["M9", 65.960, 218.880], ["M9", 65.960, 221.880], ["M9", 65.960, 224.880], ["M9", 65.960, 227.880], ["M9", 65.960, 230.880], ["M9", 59.960, 218.880], ["M9", 59.960, 221.880], ["M9", 59.960, 224.880], ["M9", 59.960, 227.880], ["M9", 59.960, 230.880], ["M9", 71.960, 268.880], ["M9", 71.960, 271.880], ["M9", 71.960, 274.880], ["M9", 71.960, 277.880], ["M9", 71.960, 280.880], ["M9", 65.960, 268.880], ["M9", 65.960, 271.880], ["M9", 65.960, 274.880], ["M9", 65.960, 277.880], ["M9", 65.960, 280.880], ["M9", 59.960, 268.880], ["M9", 59.960, 271.880], ["M9", 59.960, 274.880], ["M9", 59.960, 277.880], ["M9", 59.960, 280.880], ["M9", 71.960, 318.880], ["M9", 71.960, 321.880], ["M9", 71.960, 324.880], ["M9", 71.960, 327.880], ["M9", 71.960, 330.880], ["M9", 65.960, 318.880], ["M9", 65.960, 321.880], ["M9", 65.960, 324.880], ["M9", 65.960, 327.880], ["M9", 65.960, 330.880], ["M9", 59.960, 318.880], ["M9", 59.960, 321.880], ["M9", 59.960, 324.880], ["M9", 59.960, 327.880], ["M9", 59.960, 330.880], ["M9", 95.960, 43.880], ["M9", 95.960, 46.880], ["M9", 95.960, 49.880], ["M9", 95.960, 52.880], ["M9", 95.960, 55.880], ["M9", 89.960, 43.880], ["M9", 89.960, 46.880], ["M9", 89.960, 49.880], ["M9", 89.960, 52.880], ["M9", 89.960, 55.880], ["M9", 95.960, 93.880], ["M9", 95.960, 96.880], ["M9", 95.960, 99.880], ["M9", 95.960, 102.880], ["M9", 95.960, 105.880], ["M9", 89.960, 93.880], ["M9", 89.960, 96.880], ["M9", 89.960, 99.880], ["M9", 89.960, 102.880], ["M9", 89.960, 105.880], ["M9", 95.960, 143.880], ["M9", 95.960, 146.880], ["M9", 95.960, 149.880], ["M9", 95.960, 152.880], ["M9", 95.960, 155.880], ["M9", 89.960, 143.880], ["M9", 89.960, 146.880], ["M9", 89.960, 149.880], ["M9", 89.960, 152.880], ["M9", 89.960, 155.880], ["M9", 95.960, 193.880], ["M9", 95.960, 196.880], ["M9", 95.960, 199.880], ["M9", 95.960, 202.880], ["M9", 95.960, 205.880], ["M9", 89.960, 193.880], ["M9", 89.960, 196.880], ["M9", 89.960, 199.880], ["M9", 89.960, 202.880], ["M9", 89.960, 205.880], ["M9", 95.960, 243.880], ["M9", 95.960, 246.880], ["M9", 95.960, 249.880], ["M9", 95.960, 252.880], ["M9", 95.960, 255.880], ["M9", 89.960, 243.880], ["M9", 89.960, 246.880], ["M9", 89.960, 249.880], ["M9", 89.960, 252.880], ["M9", 89.960, 255.880], ["M9", 95.960, 293.880], ["M9", 95.960, 296.880], ["M9", 95.960, 299.880], ["M9", 95.960, 302.880], ["M9", 95.960, 305.880], ["M9", 89.960, 293.880], ["M9", 89.960, 296.880], ["M9", 89.960, 299.880], ["M9", 89.960, 302.880], ["M9", 89.960, 305.880], ["M9", 95.960, 343.880], ["M9", 95.960, 346.880], ["M9", 95.960, 349.880], ["M9", 95.960, 352.880], ["M9", 95.960, 355.880], ["M9", 89.960, 343.880], ["M9", 89.960, 346.880], ["M9", 89.960, 349.880], ["M9", 89.960, 352.880], ["M9", 89.960, 355.880], ["M9", 119.960, 18.880], ["M9", 119.960, 21.880], ["M9", 119.960, 24.880], ["M9", 119.960, 27.880], ["M9", 119.960, 30.880], ["M9", 113.960, 18.880], ["M9", 113.960, 21.880], ["M9", 113.960, 24.880], ["M9", 113.960, 27.880], ["M9", 113.960, 30.880], ["M9", 119.960, 68.880], ["M9", 119.960, 71.880], ["M9", 119.960, 74.880], ["M9", 119.960, 77.880], ["M9", 119.960, 80.880], ["M9", 113.960, 68.880], ["M9", 113.960, 71.880], ["M9", 113.960, 74.880], ["M9", 113.960, 77.880], ["M9", 113.960, 80.880], ["M9", 119.960, 118.880], ["M9", 119.960, 121.880], ["M9", 119.960, 124.880], ["M9", 119.960, 127.880], ["M9", 119.960, 130.880], ["M9", 113.960, 118.880], ["M9", 113.960, 121.880], ["M9", 113.960, 124.880], ["M9", 113.960, 127.880], ["M9", 113.960, 130.880], ["M9", 119.960, 168.880], ["M9", 119.960, 171.880], ["M9", 119.960, 174.880], ["M9", 119.960, 177.880], ["M9", 119.960, 180.880], ["M9", 113.960, 168.880], ["M9", 113.960, 171.880], ["M9", 113.960, 174.880], ["M9", 113.960, 177.880], ["M9", 113.960, 180.880], ["M9", 119.960, 218.880], ["M9", 119.960, 221.880], ["M9", 119.960, 224.880], ["M9", 119.960, 227.880], ["M9", 119.960, 230.880], ["M9", 113.960, 218.880], ["M9", 113.960, 221.880], ["M9", 113.960, 224.880], ["M9", 113.960, 227.880], ["M9", 113.960, 230.880], ["M9", 119.960, 268.880], ["M9", 119.960, 271.880], ["M9", 119.960, 274.880], ["M9", 119.960, 277.880], ["M9", 119.960, 280.880], ["M9", 113.960, 268.880], ["M9", 113.960, 271.880], ["M9", 113.960, 274.880], ["M9", 113.960, 277.880], ["M9", 113.960, 280.880], ["M9", 119.960, 318.880], ["M9", 119.960, 321.880], ["M9", 119.960, 324.880], ["M9", 119.960, 327.880], ["M9", 119.960, 330.880], ["M9", 113.960, 318.880], ["M9", 113.960, 321.880], ["M9", 113.960, 324.880], ["M9", 113.960, 327.880], ["M9", 113.960, 330.880]]
sources.VSS = [["M9", 20.960, 43.880], ["M9", 20.960, 46.880], ["M9", 20.960, 49.880], ["M9", 20.960, 52.880], ["M9", 20.960, 55.880], ["M9", 14.960, 43.880], ["M9", 14.960, 46.880], ["M9", 14.960, 49.880], ["M9", 14.960, 52.880], ["M9", 14.960, 55.880], ["M9", 20.960, 93.880], ["M9", 20.960, 96.880], ["M9", 20.960, 99.880], ["M9", 20.960, 102.880], ["M9", 20.960, 105.880], ["M9", 14.960, 93.880], ["M9", 14.960, 96.880], ["M9", 14.960, 99.880], ["M9", 14.960, 102.880], ["M9", 14.960, 105.880], ["M9", 20.960, 143.880], ["M9", 20.960, 146.880], ["M9", 20.960, 149.880], ["M9", 20.960, 152.880], ["M9", 20.960, 155.880], ["M9", 14.960, 143.880], ["M9", 14.960, 146.880], ["M9", 14.960, 149.880], ["M9", 14.960, 152.880], ["M9", 14.960, 155.880], ["M9", 20.960, 193.880], ["M9", 20.960, 196.880], ["M9", 20.960, 199.880], ["M9", 20.960, 202.880], ["M9", 20.960, 205.880], ["M9", 14.960, 193.880], ["M9", 14.960, 196.880], ["M9", 14.960, 199.880], ["M9", 14.960, 202.880], ["M9", 14.960, 205.880], ["M9", 20.960, 243.880], ["M9", 20.960, 246.880], ["M9", 20.960, 249.880], ["M9", 20.960, 252.880], ["M9", 20.960, 255.880], ["M9", 14.960, 243.880], ["M9", 14.960, 246.880], ["M9", 14.960, 249.880], ["M9", 14.960, 252.880], ["M9", 14.960, 255.880], ["M9", 20.960, 293.880], ["M9", 20.960, 296.880], ["M9", 20.960, 299.880], ["M9", 20.960, 302.880], ["M9", 20.960, 305.880], ["M9", 14.960, 293.880], ["M9", 14.960, 296.880], ["M9", 14.960, 299.880], ["M9", 14.960, 302.880], ["M9", 14.960, 305.880], ["M9", 20.960, 343.880], ["M9", 20.960, 346.880], ["M9", 20.960, 349.880], ["M9", 20.960, 352.880], ["M9", 20.960, 355.880], ["M9", 14.960, 343.880], ["M9", 14.960, 346.880], ["M9", 14.960, 349.880], ["M9", 14.960, 352.880], ["M9", 14.960, 355.880], ["M9", 44.960, 18.880], ["M9", 44.960, 21.880], ["M9", 44.960, 24.880], ["M9", 44.960, 27.880], ["M9", 44.960, 30.880], ["M9", 38.960, 18.880], ["M9", 38.960, 21.880], ["M9", 38.960, 24.880], ["M9", 38.960, 27.880], ["M9", 38.960, 30.880], ["M9", 44.960, 68.880], ["M9", 44.960, 71.880], ["M9", 44.960, 74.880], ["M9", 44.960, 77.880], ["M9", 44.960, 80.880], ["M9", 38.960, 68.880], ["M9", 38.960, 71.880], ["M9", 38.960, 74.880], ["M9", 38.960, 77.880], ["M9", 38.960, 80.880], ["M9", 44.960, 118.880], ["M9", 44.960, 121.880], ["M9", 44.960, 124.880], ["M9", 44.960, 127.880], ["M9", 44.960, 130.880], ["M9", 38.960, 118.880], ["M9", 38.960, 121.880], ["M9", 38.960, 124.880], ["M9", 38.960, 127.880], ["M9", 38.960, 130.880], ["M9", 44.960, 168.880], ["M9", 44.960, 171.880], ["M9", 44.960, 174.880], ["M9", 44.960, 177.880], ["M9", 44.960, 180.880], ["M9", 38.960, 168.880], ["M9", 38.960, 171.880], ["M9", 38.960, 174.880], ["M9", 38.960, 177.880], ["M9", 38.960, 180.880], ["M9", 44.960, 218.880], ["M9", 44.960, 221.880], ["M9", 44.960, 224.880], ["M9", 44.960, 227.880], ["M9", 44.960, 230.880], ["M9", 38.960, 218.880], ["M9", 38.960, 221.880], ["M9", 38.960, 224.880], ["M9", 38.960, 227.880], ["M9", 38.960, 230.880], ["M9", 44.960, 268.880], ["M9", 44.960, 271.880], ["M9", 44.960, 274.880], ["M9", 44.960, 277.880], ["M9", 44.960, 280.880], ["M9", 38.960, 268.880], ["M9", 38.960, 271.880], ["M9", 38.960, 274.880], ["M9", 38.960, 277.880], ["M9", 38.960, 280.880], ["M9", 44.960, 318.880], ["M9", 44.960, 321.880], ["M9", 44.960, 324.880], ["M9", 44.960, 327.880], ["M9", 44.960, 330.880], ["M9", 38.960, 318.880], ["M9", 38.960, 321.880], ["M9", 38.960, 324.880], ["M9", 38.960, 327.880], ["M9", 38.960, 330.880], ["M9", 74.960, 43.880], ["M9", 74.960, 46.880], ["M9", 74.960, 49.880], ["M9", 74.960, 52.880], ["M9", 74.960, 55.880], ["M9", 68.960, 43.880], ["M9", 68.960, 46.880], ["M9", 68.960, 49.880], ["M9", 68.960, 52.880], ["M9", 68.960, 55.880], ["M9", 62.960, 43.880], ["M9", 62.960, 46.880], ["M9", 62.960, 49.880], ["M9", 62.960, 52.880], ["M9", 62.960, 55.880], ["M9", 74.960, 93.880], ["M9", 74.960, 96.880], ["M9", 74.960, 99.880], ["M9", 74.960, 102.880], ["M9", 74.960, 105.880], ["M9", 68.960, 93.880], ["M9", 68.960, 96.880], ["M9", 68.960, 99.880], ["M9", 68.960, 102.880], ["M9", 68.960, 105.880], ["M9", 62.960, 93.880], ["M9", 62.960, 96.880], ["M9", 62.960, 99.880], ["M9", 62.960, 102.880], ["M9", 62.960, 105.880], ["M9", 74.960, 143.880], ["M9", 74.960, 146.880], ["M9", 74.960, 149.880], ["M9", 74.960, 152.880], ["M9", 74.960, 155.880], ["M9", 68.960, 143.880], ["M9", 68.960, 146.880], ["M9", 68.960, 149.880], ["M9", 68.960, 152.880], ["M9", 68.960, 155.880], ["M9", 62.960, 143.880], ["M9", 62.960, 146.880], ["M9", 62.960, 149.880], ["M9", 62.960, 152.880], ["M9", 62.960, 155.880], ["M9", 74.960, 193.880], ["M9", 74.960, 196.880], ["M9", 74.960, 199.880], ["M9", 74.960, 202.880], ["M9", 74.960, 205.880], ["M9", 68.960, 193.880], ["M9", 68.960, 196.880], ["M9", 68.960, 199.880], ["M9", 68.960, 202.880], ["M9", 68.960, 205.880], ["M9", 62.960, 193.880], ["M9", 62.960, 196.880], ["M9", 62.960, 199.880], ["M9", 62.960, 202.880], ["M9", 62.960, 205.880], ["M9", 74.960, 243.880], ["M9", 74.960, 246.880], ["M9", 74.960, 249.880], ["M9", 74.960, 252.880], ["M9", 74.960, 255.880], ["M9", 68.960, 243.880], ["M9", 68.960, 246.880], ["M9", 68.960, 249.880], ["M9", 68.960, 252.880], ["M9", 68.960, 255.880], ["M9", 62.960, 243.880], ["M9", 62.960, 246.880], ["M9", 62.960, 249.880], ["M9", 62.960, 252.880], ["M9", 62.960, 255.880], ["M9", 74.960, 293.880], ["M9", 74.960, 296.880], ["M9", 74.960, 299.880], ["M9", 74.960, 302.880], ["M9", 74.960, 305.880], ["M9", 68.960, 293.880], ["M9", 68.960, 296.880], ["M9", 68.960, 299.880], ["M9", 68.960, 302.880], ["M9", 68.960, 305.880], ["M9", 62.960, 293.880], ["M9", 62.960, 296.880], ["M9", 62.960, 299.880], ["M9", 62.960, 302.880], ["M9", 62.960, 305.880], ["M9", 74.960, 343.880], ["M9", 74.960, 346.880], ["M9", 74.960, 349.880], ["M9", 74.960, 352.880], ["M9", 74.960, 355.880], ["M9", 68.960, 343.880], ["M9", 68.960, 346.880], ["M9", 68.960, 349.880], ["M9", 68.960, 352.880], ["M9", 68.960, 355.880], ["M9", 62.960, 343.880], ["M9", 62.960, 346.880], ["M9", 62.960, 349.880], ["M9", 62.960, 352.880], ["M9", 62.960, 355.880], ["M9", 98.960, 18.880], ["M9", 98.960, 21.880], ["M9", 98.960, 24.880], ["M9", 98.960, 27.880], ["M9", 98.960, 30.880], ["M9", 92.960, 18.880], ["M9", 92.960, 21.880], ["M9", 92.960, 24.880], ["M9", 92.960, 27.880], ["M9", 92.960, 30.880], ["M9", 86.960, 18.880], ["M9", 86.960, 21.880], ["M9", 86.960, 24.880], ["M9", 86.960, 27.880], ["M9", 86.960, 30.880], ["M9", 98.960, 68.880], ["M9", 98.960, 71.880], ["M9", 98.960, 74.880], ["M9", 98.960, 77.880], ["M9", 98.960, 80.880], ["M9", 92.960, 68.880], ["M9", 92.960, 71.880], ["M9", 92.960, 74.880], ["M9", 92.960, 77.880], ["M9", 92.960, 80.880], ["M9", 86.960, 68.880], ["M9", 86.960, 71.880], ["M9", 86.960, 74.880], ["M9", 86.960, 77.880], ["M9", 86.960, 80.880], ["M9", 98.960, 118.880], ["M9", 98.960, 121.880], ["M9", 98.960, 124.880], ["M9", 98.960, 127.880], ["M9", 98.960, 130.880], ["M9", 92.960, 118.880], ["M9", 92.960, 121.880], ["M9", 92.960, 124.880], ["M9", 92.960, 127.880], ["M9", 92.960, 130.880], ["M9", 86.960, 118.880], ["M9", 86.960, 121.880], ["M9", 86.960, 124.880], ["M9", 86.960, 127.880], ["M9", 86.960, 130.880], ["M9", 98.960, 168.880], ["M9", 98.960, 171.880], ["M9", 98.960, 174.880], ["M9", 98.960, 177.880], ["M9", 98.960, 180.880], ["M9", 92.960, 168.880], ["M9", 92.960, 171.880], ["M9", 92.960, 174.880], ["M9", 92.960, 177.880], ["M9", 92.960, 180.880], ["M9", 86.960, 168.880], ["M9", 86.960, 171.880], ["M9", 86.960, 174.880], ["M9", 86.960, 177.880], ["M9", 86.960, 180.880], ["M9", 98.960, 218.880], ["M9", 98.960, 221.880], ["M9", 98.960, 224.880], ["M9", 98.960, 227.880], ["M9", 98.960, 230.880], ["M9", 92.960, 218.880], ["M9", 92.960, 221.880], ["M9", 92.960, 224.880], ["M9", 92.960, 227.880], ["M9", 92.960, 230.880], ["M9", 86.960, 218.880], ["M9", 86.960, 221.880], ["M9", 86.960, 224.880], ["M9", 86.960, 227.880], ["M9", 86.960, 230.880], ["M9", 98.960, 268.880], ["M9", 98.960, 271.880], ["M9", 98.960, 274.880], ["M9", 98.960, 277.880], ["M9", 98.960, 280.880], ["M9", 92.960, 268.880], ["M9", 92.960, 271.880], ["M9", 92.960, 274.880], ["M9", 92.960, 277.880], ["M9", 92.960, 280.880], ["M9", 86.960, 268.880], ["M9", 86.960, 271.880], ["M9", 86.960, 274.880], ["M9", 86.960, 277.880], ["M9", 86.960, 280.880], ["M9", 98.960, 318.880], ["M9", 98.960, 321.880], ["M9", 98.960, 324.880], ["M9", 98.960, 327.880], ["M9", 98.960, 330.880], ["M9", 92.960, 318.880], ["M9", 92.960, 321.880], ["M9", 92.960, 324.880], ["M9", 92.960, 327.880], ["M9", 92.960, 330.880], ["M9", 86.960, 318.880], ["M9", 86.960, 321.880], ["M9", 86.960, 324.880], ["M9", 86.960, 327.880], ["M9", 86.960, 330.880], ["M9", 122.960, 43.880], ["M9", 122.960, 46.880], ["M9", 122.960, 49.880], ["M9", 122.960, 52.880], ["M9", 122.960, 55.880], ["M9", 116.960, 43.880], ["M9", 116.960, 46.880], ["M9", 116.960, 49.880], ["M9", 116.960, 52.880], ["M9", 116.960, 55.880], ["M9", 110.960, 43.880], ["M9", 110.960, 46.880], ["M9", 110.960, 49.880], ["M9", 110.960, 52.880], ["M9", 110.960, 55.880], ["M9", 122.960, 93.880], ["M9", 122.960, 96.880], ["M9", 122.960, 99.880], ["M9", 122.960, 102.880], ["M9", 122.960, 105.880], ["M9", 116.960, 93.880], ["M9", 116.960, 96.880], ["M9", 116.960, 99.880], ["M9", 116.960, 102.880], ["M9", 116.960, 105.880], ["M9", 110.960, 93.880], ["M9", 110.960, 96.880], ["M9", 110.960, 99.880], ["M9", 110.960, 102.880], ["M9", 110.960, 105.880], ["M9", 122.960, 143.880], ["M9", 122.960, 146.880], ["M9", 122.960, 149.880], ["M9", 122.960, 152.880], ["M9", 122.960, 155.880], ["M9", 116.960, 143.880], ["M9", 116.960, 146.880], ["M9", 116.960, 149.880], ["M9", 116.960, 152.880], ["M9", 116.960, 155.880], ["M9", 110.960, 143.880], ["M9", 110.960, 146.880], ["M9", 110.960, 149.880], ["M9", 110.960, 152.880], ["M9", 110.960, 155.880], ["M9", 122.960, 193.880], ["M9", 122.960, 196.880], ["M9", 122.960, 199.880], ["M9", 122.960, 202.880], ["M9", 122.960, 205.880], ["M9", 116.960, 193.880], ["M9", 116.960, 196.880], ["M9", 116.960, 199.880], ["M9", 116.960, 202.880], ["M9", 116.960, 205.880], ["M9", 110.960, 193.880], ["M9", 110.960, 196.880], ["M9", 110.960, 199.880], ["M9", 110.960, 202.880], ["M9", 110.960, 205.880], ["M9", 122.960, 243.880], ["M9", 122.960, 246.880], ["M9", 122.960, 249.880], ["M9", 122.960, 252.880], ["M9", 122.960, 255.880], ["M9", 116.960, 243.880], ["M9", 116.960, 246.880], ["M9", 116.960, 249.880], ["M9", 116.960, 252.880], ["M9", 116.960, 255.880], ["M9", 110.960, 243.880], ["M9", 110.960, 246.880], ["M9", 110.960, 249.880], ["M9", 110.960, 252.880], ["M9", 110.960, 255.880], ["M9", 122.960, 293.880], ["M9", 122.960, 296.880], ["M9", 122.960, 299.880], ["M9", 122.960, 302.880], ["M9", 122.960, 305.880], ["M9", 116.960, 293.880], ["M9", 116.960, 296.880], ["M9", 116.960, 299.880], ["M9", 116.960, 302.880], ["M9", 116.960, 305.880], ["M9", 110.960, 293.880], ["M9", 110.960, 296.880], ["M9", 110.960, 299.880], ["M9", 110.960, 302.880], ["M9", 110.960, 305.880], ["M9", 122.960, 343.880], ["M9", 122.960, 346.880], ["M9", 122.960, 349.880], ["M9", 122.960, 352.880], ["M9", 122.960, 355.880], ["M9", 116.960, 343.880], ["M9", 116.960, 346.880], ["M9", 116.960, 349.880], ["M9", 116.960, 352.880], ["M9", 116.960, 355.880], ["M9", 110.960, 343.880], ["M9", 110.960, 346.880], ["M9", 110.960, 349.880], ["M9", 110.960, 352.880], ["M9", 110.960, 355.880]]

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

# The divider that makes cfg_clk and axi_clk is clocked from the nearest
# partition tap, about 190 ps ahead of the top's other registers, so that
# the configuration registers behind it arrive with the flops on clk. The
# AXI4-Lite ports count from cfg_clk's own registers and from axi_clk, both
# of which follow the divider, so its own arrival moves no port budget.
[[timing.offset]]
name = ["u_clocking.divided*"]
reason = "source of the generated clock cfg_clk and of the forwarded axi_clk, clocked early from a partition tap so that the configuration registers behind it land with the flops on clk"
