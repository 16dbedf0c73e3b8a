# Feed points on the M9 straps under each bump pad, written by
# flow/wge/bumps.tcl (make top-bumps) from the floorplan's grid
[power]
sources.VDD = [["M9", 32.813, 169.000], ["M9", 32.813, 173.000], ["M9", 32.813, 177.000], ["M9", 32.813, 181.000], ["M9", 29.688, 169.000], ["M9", 29.688, 173.000], ["M9", 29.688, 177.000], ["M9", 29.688, 181.000], ["M9", 26.563, 169.000], ["M9", 26.563, 173.000], ["M9", 26.563, 177.000], ["M9", 26.563, 181.000], ["M9", 23.438, 169.000], ["M9", 23.438, 173.000], ["M9", 23.438, 177.000], ["M9", 23.438, 181.000], ["M9", 20.313, 169.000], ["M9", 20.313, 173.000], ["M9", 20.313, 177.000], ["M9", 20.313, 181.000], ["M9", 17.188, 169.000], ["M9", 17.188, 173.000], ["M9", 17.188, 177.000], ["M9", 17.188, 181.000], ["M9", 32.813, 219.000], ["M9", 32.813, 223.000], ["M9", 32.813, 227.000], ["M9", 32.813, 231.000], ["M9", 29.688, 219.000], ["M9", 29.688, 223.000], ["M9", 29.688, 227.000], ["M9", 29.688, 231.000], ["M9", 26.563, 219.000], ["M9", 26.563, 223.000], ["M9", 26.563, 227.000], ["M9", 26.563, 231.000], ["M9", 23.438, 219.000], ["M9", 23.438, 223.000], ["M9", 23.438, 227.000], ["M9", 23.438, 231.000], ["M9", 20.313, 219.000], ["M9", 20.313, 223.000], ["M9", 20.313, 227.000], ["M9", 20.313, 231.000], ["M9", 17.188, 219.000], ["M9", 17.188, 223.000], ["M9", 17.188, 227.000], ["M9", 17.188, 231.000], ["M9", 82.813, 169.000], ["M9", 82.813, 173.000], ["M9", 82.813, 177.000], ["M9", 82.813, 181.000], ["M9", 79.688, 169.000], ["M9", 79.688, 173.000], ["M9", 79.688, 177.000], ["M9", 79.688, 181.000], ["M9", 76.563, 169.000], ["M9", 76.563, 173.000], ["M9", 76.563, 177.000], ["M9", 76.563, 181.000], ["M9", 73.438, 169.000], ["M9", 73.438, 173.000], ["M9", 73.438, 177.000], ["M9", 73.438, 181.000], ["M9", 70.313, 169.000], ["M9", 70.313, 173.000], ["M9", 70.313, 177.000], ["M9", 70.313, 181.000], ["M9", 67.188, 169.000], ["M9", 67.188, 173.000], ["M9", 67.188, 177.000], ["M9", 67.188, 181.000], ["M9", 82.813, 219.000], ["M9", 82.813, 223.000], ["M9", 82.813, 227.000], ["M9", 82.813, 231.000], ["M9", 79.688, 219.000], ["M9", 79.688, 223.000], ["M9", 79.688, 227.000], ["M9", 79.688, 231.000], ["M9", 76.563, 219.000], ["M9", 76.563, 223.000], ["M9", 76.563, 227.000], ["M9", 76.563, 231.000], ["M9", 73.438, 219.000], ["M9", 73.438, 223.000], ["M9", 73.438, 227.000], ["M9", 73.438, 231.000], ["M9", 70.313, 219.000], ["M9", 70.313, 223.000], ["M9", 70.313, 227.000], ["M9", 70.313, 231.000], ["M9", 67.188, 219.000], ["M9", 67.188, 223.000], ["M9", 67.188, 227.000], ["M9", 67.188, 231.000], ["M9", 132.813, 169.000], ["M9", 132.813, 173.000], ["M9", 132.813, 177.000], ["M9", 132.813, 181.000], ["M9", 129.688, 169.000], ["M9", 129.688, 173.000], ["M9", 129.688, 177.000], ["M9", 129.688, 181.000], ["M9", 126.563, 169.000], ["M9", 126.563, 173.000], ["M9", 126.563, 177.000], ["M9", 126.563, 181.000], ["M9", 123.438, 169.000], ["M9", 123.438, 173.000], ["M9", 123.438, 177.000], ["M9", 123.438, 181.000], ["M9", 120.313, 169.000], ["M9", 120.313, 173.000], ["M9", 120.313, 177.000], ["M9", 120.313, 181.000], ["M9", 117.188, 169.000], ["M9", 117.188, 173.000], ["M9", 117.188, 177.000], ["M9", 117.188, 181.000], ["M9", 132.813, 219.000], ["M9", 132.813, 223.000], ["M9", 132.813, 227.000], ["M9", 132.813, 231.000], ["M9", 129.688, 219.000], ["M9", 129.688, 223.000], ["M9", 129.688, 227.000], ["M9", 129.688, 231.000], ["M9", 126.563, 219.000], ["M9", 126.563, 223.000], ["M9", 126.563, 227.000], ["M9", 126.563, 231.000], ["M9", 123.438, 219.000], ["M9", 123.438, 223.000], ["M9", 123.438, 227.000], ["M9", 123.438, 231.000], ["M9", 120.313, 219.000], ["M9", 120.313, 223.000], ["M9", 120.313, 227.000], ["M9", 120.313, 231.000], ["M9", 117.188, 219.000], ["M9", 117.188, 223.000], ["M9", 117.188, 227.000], ["M9", 117.188, 231.000], ["M9", 182.813, 169.000], ["M9", 182.813, 173.000], ["M9", 182.813, 177.000], ["M9", 182.813, 181.000], ["M9", 179.688, 169.000], ["M9", 179.688, 173.000], ["M9", 179.688, 177.000], ["M9", 179.688, 181.000], ["M9", 176.563, 169.000], ["M9", 176.563, 173.000], ["M9", 176.563, 177.000], ["M9", 176.563, 181.000], ["M9", 173.438, 169.000], ["M9", 173.438, 173.000], ["M9", 173.438, 177.000], ["M9", 173.438, 181.000], ["M9", 170.313, 169.000], ["M9", 170.313, 173.000], ["M9", 170.313, 177.000], ["M9", 170.313, 181.000], ["M9", 167.188, 169.000], ["M9", 167.188, 173.000], ["M9", 167.188, 177.000], ["M9", 167.188, 181.000], ["M9", 182.813, 219.000], ["M9", 182.813, 223.000], ["M9", 182.813, 227.000], ["M9", 182.813, 231.000], ["M9", 179.688, 219.000], ["M9", 179.688, 223.000], ["M9", 179.688, 227.000], ["M9", 179.688, 231.000], ["M9", 176.563, 219.000], ["M9", 176.563, 223.000], ["M9", 176.563, 227.000], ["M9", 176.563, 231.000], ["M9", 173.438, 219.000], ["M9", 173.438, 223.000], ["M9", 173.438, 227.000], ["M9", 173.438, 231.000], ["M9", 170.313, 219.000], ["M9", 170.313, 223.000], ["M9", 170.313, 227.000], ["M9", 170.313, 231.000], ["M9", 167.188, 219.000], ["M9", 167.188, 223.000], ["M9", 167.188, 227.000], ["M9", 167.188, 231.000], ["M9", 232.813, 19.000], ["M9", 232.813, 23.000], ["M9", 232.813, 27.000], ["M9", 232.813, 31.000], ["M9", 229.688, 19.000], ["M9", 229.688, 23.000], ["M9", 229.688, 27.000], ["M9", 229.688, 31.000], ["M9", 226.563, 19.000], ["M9", 226.563, 23.000], ["M9", 226.563, 27.000], ["M9", 226.563, 31.000], ["M9", 223.438, 19.000], ["M9", 223.438, 23.000], ["M9", 223.438, 27.000], ["M9", 223.438, 31.000], ["M9", 220.313, 19.000], ["M9", 220.313, 23.000], ["M9", 220.313, 27.000], ["M9", 220.313, 31.000], ["M9", 217.188, 19.000], ["M9", 217.188, 23.000], ["M9", 217.188, 27.000], ["M9", 217.188, 31.000], ["M9", 232.813, 69.000], ["M9", 232.813, 73.000], ["M9", 232.813, 77.000], ["M9", 232.813, 81.000], ["M9", 229.688, 69.000], ["M9", 229.688, 73.000], ["M9", 229.688, 77.000], ["M9", 229.688, 81.000], ["M9", 226.563, 69.000], ["M9", 226.563, 73.000], ["M9", 226.563, 77.000], ["M9", 226.563, 81.000], ["M9", 223.438, 69.000], ["M9", 223.438, 73.000], ["M9", 223.438, 77.000], ["M9", 223.438, 81.000], ["M9", 220.313, 69.000], ["M9", 220.313, 73.000], ["M9", 220.313, 77.000], ["M9", 220.313, 81.000], ["M9", 217.188, 69.000], ["M9", 217.188, 73.000], ["M9", 217.188, 77.000], ["M9", 217.188, 81.000], ["M9", 232.813, 119.000], ["M9", 232.813, 123.000], ["M9", 232.813, 127.000], ["M9", 232.813, 131.000], ["M9", 229.688, 119.000], ["M9", 229.688, 123.000], ["M9", 229.688, 127.000], ["M9", 229.688, 131.000], ["M9", 226.563, 119.000], ["M9", 226.563, 123.000], ["M9", 226.563, 127.000], ["M9", 226.563, 131.000], ["M9", 223.438, 119.000], ["M9", 223.438, 123.000], ["M9", 223.438, 127.000], ["M9", 223.438, 131.000], ["M9", 220.313, 119.000], ["M9", 220.313, 123.000], ["M9", 220.313, 127.000], ["M9", 220.313, 131.000], ["M9", 217.188, 119.000], ["M9", 217.188, 123.000], ["M9", 217.188, 127.000], ["M9", 217.188, 131.000], ["M9", 232.813, 169.000], ["M9", 232.813, 173.000], ["M9", 232.813, 177.000], ["M9", 232.813, 181.000], ["M9", 229.688, 169.000], ["M9", 229.688, 173.000], ["M9", 229.688, 177.000], ["M9", 229.688, 181.000], ["M9", 226.563, 169.000], ["M9", 226.563, 173.000], ["M9", 226.563, 177.000], ["M9", 226.563, 181.000], ["M9", 223.438, 169.000], ["M9", 223.438, 173.000], ["M9", 223.438, 177.000], ["M9", 223.438, 181.000], ["M9", 220.313, 169.000], ["M9", 220.313, 173.000], ["M9", 220.313, 177.000], ["M9", 220.313, 181.000], ["M9", 217.188, 169.000], ["M9", 217.188, 173.000], ["M9", 217.188, 177.000], ["M9", 217.188, 181.000], ["M9", 232.813, 219.000], ["M9", 232.813, 223.000], ["M9", 232.813, 227.000], ["M9", 232.813, 231.000], ["M9", 229.688, 219.000], ["M9", 229.688, 223.000], ["M9", 229.688, 227.000], ["M9", 229.688, 231.000], ["M9", 226.563, 219.000], ["M9", 226.563, 223.000], ["M9", 226.563, 227.000], ["M9", 226.563, 231.000], ["M9", 223.438, 219.000], ["M9", 223.438, 223.000], ["M9", 223.438, 227.000], ["M9", 223.438, 231.000], ["M9", 220.313, 219.000], ["M9", 220.313, 223.000], ["M9", 220.313, 227.000], ["M9", 220.313, 231.000], ["M9", 217.188, 219.000], ["M9", 217.188, 223.000], ["M9", 217.188, 227.000], ["M9", 217.188, 231.000], ["M9", 282.813, 19.000], ["M9", 282.813, 23.000], ["M9", 282.813, 27.000], ["M9", 282.813, 31.000], ["M9", 279.688, 19.000], ["M9", 279.688, 23.000], ["M9", 279.688, 27.000], ["M9", 279.688, 31.000], ["M9", 276.563, 19.000], ["M9", 276.563, 23.000], ["M9", 276.563, 27.000], ["M9", 276.563, 31.000], ["M9", 273.438, 19.000], ["M9", 273.438, 23.000], ["M9", 273.438, 27.000], ["M9", 273.438, 31.000], ["M9", 270.313, 19.000], ["M9", 270.313, 23.000], ["M9", 270.313, 27.000], ["M9", 270.313, 31.000], ["M9", 267.188, 19.000], ["M9", 267.188, 23.000], ["M9", 267.188, 27.000], ["M9", 267.188, 31.000], ["M9", 282.813, 69.000], ["M9", 282.813, 73.000], ["M9", 282.813, 77.000], ["M9", 282.813, 81.000], ["M9", 279.688, 69.000], ["M9", 279.688, 73.000], ["M9", 279.688, 77.000], ["M9", 279.688, 81.000], ["M9", 276.563, 69.000], ["M9", 276.563, 73.000], ["M9", 276.563, 77.000], ["M9", 276.563, 81.000], ["M9", 273.438, 69.000], ["M9", 273.438, 73.000], ["M9", 273.438, 77.000], ["M9", 273.438, 81.000], ["M9", 270.313, 69.000], ["M9", 270.313, 73.000], ["M9", 270.313, 77.000], ["M9", 270.313, 81.000], ["M9", 267.188, 69.000], ["M9", 267.188, 73.000], ["M9", 267.188, 77.000], ["M9", 267.188, 81.000], ["M9", 282.813, 119.000], ["M9", 282.813, 123.000], ["M9", 282.813, 127.000], ["M9", 282.813, 131.000], ["M9", 279.688, 119.000], ["M9", 279.688, 123.000], ["M9", 279.688, 127.000], ["M9", 279.688, 131.000], ["M9", 276.563, 119.000], ["M9", 276.563, 123.000], ["M9", 276.563, 127.000], ["M9", 276.563, 131.000], ["M9", 273.438, 119.000], ["M9", 273.438, 123.000], ["M9", 273.438, 127.000], ["M9", 273.438, 131.000], ["M9", 270.313, 119.000], ["M9", 270.313, 123.000], ["M9", 270.313, 127.000], ["M9", 270.313, 131.000], ["M9", 267.188, 119.000], ["M9", 267.188, 123.000], ["M9", 267.188, 127.000], ["M9", 267.188, 131.000], ["M9", 282.813, 169.000], ["M9", 282.813, 173.000], ["M9", 282.813, 177.000], ["M9", 282.813, 181.000], ["M9", 279.688, 169.000], ["M9", 279.688, 173.000], ["M9", 279.688, 177.000], ["M9", 279.688, 181.000], ["M9", 276.563, 169.000], ["M9", 276.563, 173.000], ["M9", 276.563, 177.000], ["M9", 276.563, 181.000], ["M9", 273.438, 169.000], ["M9", 273.438, 173.000], ["M9", 273.438, 177.000], ["M9", 273.438, 181.000], ["M9", 270.313, 169.000], ["M9", 270.313, 173.000], ["M9", 270.313, 177.000], ["M9", 270.313, 181.000], ["M9", 267.188, 169.000], ["M9", 267.188, 173.000], ["M9", 267.188, 177.000], ["M9", 267.188, 181.000], ["M9", 282.813, 219.000], ["M9", 282.813, 223.000], ["M9", 282.813, 227.000], ["M9", 282.813, 231.000], ["M9", 279.688, 219.000], ["M9", 279.688, 223.000], ["M9", 279.688, 227.000], ["M9", 279.688, 231.000], ["M9", 276.563, 219.000], ["M9", 276.563, 223.000], ["M9", 276.563, 227.000], ["M9", 276.563, 231.000], ["M9", 273.438, 219.000], ["M9", 273.438, 223.000], ["M9", 273.438, 227.000], ["M9", 273.438, 231.000], ["M9", 270.313, 219.000], ["M9", 270.313, 223.000], ["M9", 270.313, 227.000], ["M9", 270.313, 231.000], ["M9", 267.188, 219.000], ["M9", 267.188, 223.000], ["M9", 267.188, 227.000], ["M9", 267.188, 231.000], ["M9", 332.813, 19.000], ["M9", 332.813, 23.000], ["M9", 332.813, 27.000], ["M9", 332.813, 31.000], ["M9", 329.688, 19.000], ["M9", 329.688, 23.000], ["M9", 329.688, 27.000], ["M9", 329.688, 31.000], ["M9", 326.563, 19.000], ["M9", 326.563, 23.000], ["M9", 326.563, 27.000], ["M9", 326.563, 31.000], ["M9", 323.438, 19.000], ["M9", 323.438, 23.000], ["M9", 323.438, 27.000], ["M9", 323.438, 31.000], ["M9", 320.313, 19.000], ["M9", 320.313, 23.000], ["M9", 320.313, 27.000], ["M9", 320.313, 31.000], ["M9", 317.188, 19.000], ["M9", 317.188, 23.000], ["M9", 317.188, 27.000], ["M9", 317.188, 31.000], ["M9", 332.813, 69.000], ["M9", 332.813, 73.000], ["M9", 332.813, 77.000], ["M9", 332.813, 81.000], ["M9", 329.688, 69.000], ["M9", 329.688, 73.000], ["M9", 329.688, 77.000], ["M9", 329.688, 81.000], ["M9", 326.563, 69.000], ["M9", 326.563, 73.000], ["M9", 326.563, 77.000], ["M9", 326.563, 81.000], ["M9", 323.438, 69.000], ["M9", 323.438, 73.000], ["M9", 323.438, 77.000], ["M9", 323.438, 81.000], ["M9", 320.313, 69.000], ["M9", 320.313, 73.000], ["M9", 320.313, 77.000], ["M9", 320.313, 81.000], ["M9", 317.188, 69.000], ["M9", 317.188, 73.000], ["M9", 317.188, 77.000], ["M9", 317.188, 81.000], ["M9", 332.813, 119.000], ["M9", 332.813, 123.000], ["M9", 332.813, 127.000], ["M9", 332.813, 131.000], ["M9", 329.688, 119.000], ["M9", 329.688, 123.000], ["M9", 329.688, 127.000], ["M9", 329.688, 131.000], ["M9", 326.563, 119.000], ["M9", 326.563, 123.000], ["M9", 326.563, 127.000], ["M9", 326.563, 131.000], ["M9", 323.438, 119.000], ["M9", 323.438, 123.000], ["M9", 323.438, 127.000], ["M9", 323.438, 131.000], ["M9", 320.313, 119.000], ["M9", 320.313, 123.000], ["M9", 320.313, 127.000], ["M9", 320.313, 131.000], ["M9", 317.188, 119.000], ["M9", 317.188, 123.000], ["M9", 317.188, 127.000], ["M9", 317.188, 131.000], ["M9", 332.813, 169.000], ["M9", 332.813, 173.000], ["M9", 332.813, 177.000], ["M9", 332.813, 181.000], ["M9", 329.688, 169.000], ["M9", 329.688, 173.000], ["M9", 329.688, 177.000], ["M9", 329.688, 181.000], ["M9", 326.563, 169.000], ["M9", 326.563, 173.000], ["M9", 326.563, 177.000], ["M9", 326.563, 181.000], ["M9", 323.438, 169.000], ["M9", 323.438, 173.000], ["M9", 323.438, 177.000], ["M9", 323.438, 181.000], ["M9", 320.313, 169.000], ["M9", 320.313, 173.000], ["M9", 320.313, 177.000], ["M9", 320.313, 181.000], ["M9", 317.188, 169.000], ["M9", 317.188, 173.000], ["M9", 317.188, 177.000], ["M9", 317.188, 181.000], ["M9", 332.813, 219.000], ["M9", 332.813, 223.000], ["M9", 332.813, 227.000], ["M9", 332.813, 231.000], ["M9", 329.688, 219.000], ["M9", 329.688, 223.000], ["M9", 329.688, 227.000], ["M9", 329.688, 231.000], ["M9", 326.563, 219.000], ["M9", 326.563, 223.000], ["M9", 326.563, 227.000], ["M9", 326.563, 231.000], ["M9", 323.438, 219.000], ["M9", 323.438, 223.000], ["M9", 323.438, 227.000], ["M9", 323.438, 231.000], ["M9", 320.313, 219.000], ["M9", 320.313, 223.000], ["M9", 320.313, 227.000], ["M9", 320.313, 231.000], ["M9", 317.188, 219.000], ["M9", 317.188, 223.000], ["M9", 317.188, 227.000], ["M9", 317.188, 231.000], ["M9", 382.813, 19.000], ["M9", 382.813, 23.000], ["M9", 382.813, 27.000], ["M9", 382.813, 31.000], ["M9", 379.688, 19.000], ["M9", 379.688, 23.000], ["M9", 379.688, 27.000], ["M9", 379.688, 31.000], ["M9", 376.563, 19.000], ["M9", 376.563, 23.000], ["M9", 376.563, 27.000], ["M9", 376.563, 31.000], ["M9", 373.438, 19.000], ["M9", 373.438, 23.000], ["M9", 373.438, 27.000], ["M9", 373.438, 31.000], ["M9", 370.313, 19.000], ["M9", 370.313, 23.000], ["M9", 370.313, 27.000], ["M9", 370.313, 31.000], ["M9", 367.188, 19.000], ["M9", 367.188, 23.000], ["M9", 367.188, 27.000], ["M9", 367.188, 31.000], ["M9", 382.813, 69.000], ["M9", 382.813, 73.000], ["M9", 382.813, 77.000], ["M9", 382.813, 81.000], ["M9", 379.688, 69.000], ["M9", 379.688, 73.000], ["M9", 379.688, 77.000], ["M9", 379.688, 81.000], ["M9", 376.563, 69.000], ["M9", 376.563, 73.000], ["M9", 376.563, 77.000], ["M9", 376.563, 81.000], ["M9", 373.438, 69.000], ["M9", 373.438, 73.000], ["M9", 373.438, 77.000], ["M9", 373.438, 81.000], ["M9", 370.313, 69.000], ["M9", 370.313, 73.000], ["M9", 370.313, 77.000], ["M9", 370.313, 81.000], ["M9", 367.188, 69.000], ["M9", 367.188, 73.000], ["M9", 367.188, 77.000], ["M9", 367.188, 81.000], ["M9", 382.813, 119.000], ["M9", 382.813, 123.000], ["M9", 382.813, 127.000], ["M9", 382.813, 131.000], ["M9", 379.688, 119.000], ["M9", 379.688, 123.000], ["M9", 379.688, 127.000], ["M9", 379.688, 131.000], ["M9", 376.563, 119.000], ["M9", 376.563, 123.000], ["M9", 376.563, 127.000], ["M9", 376.563, 131.000], ["M9", 373.438, 119.000], ["M9", 373.438, 123.000], ["M9", 373.438, 127.000], ["M9", 373.438, 131.000], ["M9", 370.313, 119.000], ["M9", 370.313, 123.000], ["M9", 370.313, 127.000], ["M9", 370.313, 131.000], ["M9", 367.188, 119.000], ["M9", 367.188, 123.000], ["M9", 367.188, 127.000], ["M9", 367.188, 131.000], ["M9", 382.813, 169.000], ["M9", 382.813, 173.000], ["M9", 382.813, 177.000], ["M9", 382.813, 181.000], ["M9", 379.688, 169.000], ["M9", 379.688, 173.000], ["M9", 379.688, 177.000], ["M9", 379.688, 181.000], ["M9", 376.563, 169.000], ["M9", 376.563, 173.000], ["M9", 376.563, 177.000], ["M9", 376.563, 181.000], ["M9", 373.438, 169.000], ["M9", 373.438, 173.000], ["M9", 373.438, 177.000], ["M9", 373.438, 181.000], ["M9", 370.313, 169.000], ["M9", 370.313, 173.000], ["M9", 370.313, 177.000], ["M9", 370.313, 181.000], ["M9", 367.188, 169.000], ["M9", 367.188, 173.000], ["M9", 367.188, 177.000], ["M9", 367.188, 181.000], ["M9", 382.813, 219.000], ["M9", 382.813, 223.000], ["M9", 382.813, 227.000], ["M9", 382.813, 231.000], ["M9", 379.688, 219.000], ["M9", 379.688, 223.000], ["M9", 379.688, 227.000], ["M9", 379.688, 231.000], ["M9", 376.563, 219.000], ["M9", 376.563, 223.000], ["M9", 376.563, 227.000], ["M9", 376.563, 231.000], ["M9", 373.438, 219.000], ["M9", 373.438, 223.000], ["M9", 373.438, 227.000], ["M9", 373.438, 231.000], ["M9", 370.313, 219.000], ["M9", 370.313, 223.000], ["M9", 370.313, 227.000], ["M9", 370.313, 231.000], ["M9", 367.188, 219.000], ["M9", 367.188, 223.000], ["M9", 367.188, 227.000], ["M9", 367.188, 231.000], ["M9", 432.813, 19.000], ["M9", 432.813, 23.000], ["M9", 432.813, 27.000], ["M9", 432.813, 31.000], ["M9", 429.688, 19.000], ["M9", 429.688, 23.000], ["M9", 429.688, 27.000], ["M9", 429.688, 31.000], ["M9", 426.563, 19.000], ["M9", 426.563, 23.000], ["M9", 426.563, 27.000], ["M9", 426.563, 31.000], ["M9", 423.438, 19.000], ["M9", 423.438, 23.000], ["M9", 423.438, 27.000], ["M9", 423.438, 31.000], ["M9", 420.313, 19.000], ["M9", 420.313, 23.000], ["M9", 420.313, 27.000], ["M9", 420.313, 31.000], ["M9", 417.188, 19.000], ["M9", 417.188, 23.000], ["M9", 417.188, 27.000], ["M9", 417.188, 31.000], ["M9", 432.813, 69.000], ["M9", 432.813, 73.000], ["M9", 432.813, 77.000], ["M9", 432.813, 81.000], ["M9", 429.688, 69.000], ["M9", 429.688, 73.000], ["M9", 429.688, 77.000], ["M9", 429.688, 81.000], ["M9", 426.563, 69.000], ["M9", 426.563, 73.000], ["M9", 426.563, 77.000], ["M9", 426.563, 81.000], ["M9", 423.438, 69.000], ["M9", 423.438, 73.000], ["M9", 423.438, 77.000], ["M9", 423.438, 81.000], ["M9", 420.313, 69.000], ["M9", 420.313, 73.000], ["M9", 420.313, 77.000], ["M9", 420.313, 81.000], ["M9", 417.188, 69.000], ["M9", 417.188, 73.000], ["M9", 417.188, 77.000], ["M9", 417.188, 81.000], ["M9", 432.813, 119.000], ["M9", 432.813, 123.000], ["M9", 432.813, 127.000], ["M9", 432.813, 131.000], ["M9", 429.688, 119.000], ["M9", 429.688, 123.000], ["M9", 429.688, 127.000], ["M9", 429.688, 131.000], ["M9", 426.563, 119.000], ["M9", 426.563, 123.000], ["M9", 426.563, 127.000], ["M9", 426.563, 131.000], ["M9", 423.438, 119.000], ["M9", 423.438, 123.000], ["M9", 423.438, 127.000], ["M9", 423.438, 131.000], ["M9", 420.313, 119.000], ["M9", 420.313, 123.000], ["M9", 420.313, 127.000], ["M9", 420.313, 131.000], ["M9", 417.188, 119.000], ["M9", 417.188, 123.000], ["M9", 417.188, 127.000], ["M9", 417.188, 131.000], ["M9", 432.813, 169.000], ["M9", 432.813, 173.000], ["M9", 432.813, 177.000], ["M9", 432.813, 181.000], ["M9", 429.688, 169.000], ["M9", 429.688, 173.000], ["M9", 429.688, 177.000], ["M9", 429.688, 181.000], ["M9", 426.563, 169.000], ["M9", 426.563, 173.000], ["M9", 426.563, 177.000], ["M9", 426.563, 181.000], ["M9", 423.438, 169.000], ["M9", 423.438, 173.000], ["M9", 423.438, 177.000], ["M9", 423.438, 181.000], ["M9", 420.313, 169.000], ["M9", 420.313, 173.000], ["M9", 420.313, 177.000], ["M9", 420.313, 181.000], ["M9", 417.188, 169.000], ["M9", 417.188, 173.000], ["M9", 417.188, 177.000], ["M9", 417.188, 181.000], ["M9", 432.813, 219.000], ["M9", 432.813, 223.000], ["M9", 432.813, 227.000], ["M9", 432.813, 231.000], ["M9", 429.688, 219.000], ["M9", 429.688, 223.000], ["M9", 429.688, 227.000], ["M9", 429.688, 231.000], ["M9", 426.563, 219.000], ["M9", 426.563, 223.000], ["M9", 426.563, 227.000], ["M9", 426.563, 231.000], ["M9", 423.438, 219.000], ["M9", 423.438, 223.000], ["M9", 423.438, 227.000], ["M9", 423.438, 231.000], ["M9", 420.313, 219.000], ["M9", 420.313, 223.000], ["M9", 420.313, 227.000], ["M9", 420.313, 231.000], ["M9", 417.188, 219.000], ["M9", 417.188, 223.000], ["M9", 417.188, 227.000], ["M9", 417.188, 231.000], ["M9", 482.813, 19.000], ["M9", 482.813, 23.000], ["M9", 482.813, 27.000], ["M9", 482.813, 31.000], ["M9", 479.688, 19.000], ["M9", 479.688, 23.000], ["M9", 479.688, 27.000], ["M9", 479.688, 31.000], ["M9", 476.563, 19.000], ["M9", 476.563, 23.000], ["M9", 476.563, 27.000], ["M9", 476.563, 31.000], ["M9", 473.438, 19.000], ["M9", 473.438, 23.000], ["M9", 473.438, 27.000], ["M9", 473.438, 31.000], ["M9", 470.313, 19.000], ["M9", 470.313, 23.000], ["M9", 470.313, 27.000], ["M9", 470.313, 31.000], ["M9", 467.188, 19.000], ["M9", 467.188, 23.000], ["M9", 467.188, 27.000], ["M9", 467.188, 31.000], ["M9", 482.813, 69.000], ["M9", 482.813, 73.000], ["M9", 482.813, 77.000], ["M9", 482.813, 81.000], ["M9", 479.688, 69.000], ["M9", 479.688, 73.000], ["M9", 479.688, 77.000], ["M9", 479.688, 81.000], ["M9", 476.563, 69.000], ["M9", 476.563, 73.000], ["M9", 476.563, 77.000], ["M9", 476.563, 81.000], ["M9", 473.438, 69.000], ["M9", 473.438, 73.000], ["M9", 473.438, 77.000], ["M9", 473.438, 81.000], ["M9", 470.313, 69.000], ["M9", 470.313, 73.000], ["M9", 470.313, 77.000], ["M9", 470.313, 81.000], ["M9", 467.188, 69.000], ["M9", 467.188, 73.000], ["M9", 467.188, 77.000], ["M9", 467.188, 81.000], ["M9", 482.813, 119.000], ["M9", 482.813, 123.000], ["M9", 482.813, 127.000], ["M9", 482.813, 131.000], ["M9", 479.688, 119.000], ["M9", 479.688, 123.000], ["M9", 479.688, 127.000], ["M9", 479.688, 131.000], ["M9", 476.563, 119.000], ["M9", 476.563, 123.000], ["M9", 476.563, 127.000], ["M9", 476.563, 131.000], ["M9", 473.438, 119.000], ["M9", 473.438, 123.000], ["M9", 473.438, 127.000], ["M9", 473.438, 131.000], ["M9", 470.313, 119.000], ["M9", 470.313, 123.000], ["M9", 470.313, 127.000], ["M9", 470.313, 131.000], ["M9", 467.188, 119.000], ["M9", 467.188, 123.000], ["M9", 467.188, 127.000], ["M9", 467.188, 131.000], ["M9", 482.813, 169.000], ["M9", 482.813, 173.000], ["M9", 482.813, 177.000], ["M9", 482.813, 181.000], ["M9", 479.688, 169.000], ["M9", 479.688, 173.000], ["M9", 479.688, 177.000], ["M9", 479.688, 181.000], ["M9", 476.563, 169.000], ["M9", 476.563, 173.000], ["M9", 476.563, 177.000], ["M9", 476.563, 181.000], ["M9", 473.438, 169.000], ["M9", 473.438, 173.000], ["M9", 473.438, 177.000], ["M9", 473.438, 181.000], ["M9", 470.313, 169.000], ["M9", 470.313, 173.000], ["M9", 470.313, 177.000], ["M9", 470.313, 181.000], ["M9", 467.188, 169.000], ["M9", 467.188, 173.000], ["M9", 467.188, 177.000], ["M9", 467.188, 181.000], ["M9", 482.813, 219.000], ["M9", 482.813, 223.000], ["M9", 482.813, 227.000], ["M9", 482.813, 231.000], ["M9", 479.688, 219.000], ["M9", 479.688, 223.000], ["M9", 479.688, 227.000], ["M9", 479.688, 231.000], ["M9", 476.563, 219.000], ["M9", 476.563, 223.000], ["M9", 476.563, 227.000], ["M9", 476.563, 231.000], ["M9", 473.438, 219.000], ["M9", 473.438, 223.000], ["M9", 473.438, 227.000], ["M9", 473.438, 231.000], ["M9", 470.313, 219.000], ["M9", 470.313, 223.000], ["M9", 470.313, 227.000], ["M9", 470.313, 231.000], ["M9", 467.188, 219.000], ["M9", 467.188, 223.000], ["M9", 467.188, 227.000], ["M9", 467.188, 231.000]]
sources.VSS = [["M9", 57.813, 144.000], ["M9", 57.813, 148.000], ["M9", 57.813, 152.000], ["M9", 57.813, 156.000], ["M9", 54.688, 144.000], ["M9", 54.688, 148.000], ["M9", 54.688, 152.000], ["M9", 54.688, 156.000], ["M9", 51.563, 144.000], ["M9", 51.563, 148.000], ["M9", 51.563, 152.000], ["M9", 51.563, 156.000], ["M9", 48.438, 144.000], ["M9", 48.438, 148.000], ["M9", 48.438, 152.000], ["M9", 48.438, 156.000], ["M9", 45.313, 144.000], ["M9", 45.313, 148.000], ["M9", 45.313, 152.000], ["M9", 45.313, 156.000], ["M9", 42.188, 144.000], ["M9", 42.188, 148.000], ["M9", 42.188, 152.000], ["M9", 42.188, 156.000], ["M9", 57.813, 194.000], ["M9", 57.813, 198.000], ["M9", 57.813, 202.000], ["M9", 57.813, 206.000], ["M9", 54.688, 194.000], ["M9", 54.688, 198.000], ["M9", 54.688, 202.000], ["M9", 54.688, 206.000], ["M9", 51.563, 194.000], ["M9", 51.563, 198.000], ["M9", 51.563, 202.000], ["M9", 51.563, 206.000], ["M9", 48.438, 194.000], ["M9", 48.438, 198.000], ["M9", 48.438, 202.000], ["M9", 48.438, 206.000], ["M9", 45.313, 194.000], ["M9", 45.313, 198.000], ["M9", 45.313, 202.000], ["M9", 45.313, 206.000], ["M9", 42.188, 194.000], ["M9", 42.188, 198.000], ["M9", 42.188, 202.000], ["M9", 42.188, 206.000], ["M9", 107.813, 144.000], ["M9", 107.813, 148.000], ["M9", 107.813, 152.000], ["M9", 107.813, 156.000], ["M9", 104.688, 144.000], ["M9", 104.688, 148.000], ["M9", 104.688, 152.000], ["M9", 104.688, 156.000], ["M9", 101.563, 144.000], ["M9", 101.563, 148.000], ["M9", 101.563, 152.000], ["M9", 101.563, 156.000], ["M9", 98.438, 144.000], ["M9", 98.438, 148.000], ["M9", 98.438, 152.000], ["M9", 98.438, 156.000], ["M9", 95.313, 144.000], ["M9", 95.313, 148.000], ["M9", 95.313, 152.000], ["M9", 95.313, 156.000], ["M9", 92.188, 144.000], ["M9", 92.188, 148.000], ["M9", 92.188, 152.000], ["M9", 92.188, 156.000], ["M9", 107.813, 194.000], ["M9", 107.813, 198.000], ["M9", 107.813, 202.000], ["M9", 107.813, 206.000], ["M9", 104.688, 194.000], ["M9", 104.688, 198.000], ["M9", 104.688, 202.000], ["M9", 104.688, 206.000], ["M9", 101.563, 194.000], ["M9", 101.563, 198.000], ["M9", 101.563, 202.000], ["M9", 101.563, 206.000], ["M9", 98.438, 194.000], ["M9", 98.438, 198.000], ["M9", 98.438, 202.000], ["M9", 98.438, 206.000], ["M9", 95.313, 194.000], ["M9", 95.313, 198.000], ["M9", 95.313, 202.000], ["M9", 95.313, 206.000], ["M9", 92.188, 194.000], ["M9", 92.188, 198.000], ["M9", 92.188, 202.000], ["M9", 92.188, 206.000], ["M9", 157.813, 144.000], ["M9", 157.813, 148.000], ["M9", 157.813, 152.000], ["M9", 157.813, 156.000], ["M9", 154.688, 144.000], ["M9", 154.688, 148.000], ["M9", 154.688, 152.000], ["M9", 154.688, 156.000], ["M9", 151.563, 144.000], ["M9", 151.563, 148.000], ["M9", 151.563, 152.000], ["M9", 151.563, 156.000], ["M9", 148.438, 144.000], ["M9", 148.438, 148.000], ["M9", 148.438, 152.000], ["M9", 148.438, 156.000], ["M9", 145.313, 144.000], ["M9", 145.313, 148.000], ["M9", 145.313, 152.000], ["M9", 145.313, 156.000], ["M9", 142.188, 144.000], ["M9", 142.188, 148.000], ["M9", 142.188, 152.000], ["M9", 142.188, 156.000], ["M9", 157.813, 194.000], ["M9", 157.813, 198.000], ["M9", 157.813, 202.000], ["M9", 157.813, 206.000], ["M9", 154.688, 194.000], ["M9", 154.688, 198.000], ["M9", 154.688, 202.000], ["M9", 154.688, 206.000], ["M9", 151.563, 194.000], ["M9", 151.563, 198.000], ["M9", 151.563, 202.000], ["M9", 151.563, 206.000], ["M9", 148.438, 194.000], ["M9", 148.438, 198.000], ["M9", 148.438, 202.000], ["M9", 148.438, 206.000], ["M9", 145.313, 194.000], ["M9", 145.313, 198.000], ["M9", 145.313, 202.000], ["M9", 145.313, 206.000], ["M9", 142.188, 194.000], ["M9", 142.188, 198.000], ["M9", 142.188, 202.000], ["M9", 142.188, 206.000], ["M9", 207.813, 44.000], ["M9", 207.813, 48.000], ["M9", 207.813, 52.000], ["M9", 207.813, 56.000], ["M9", 204.688, 44.000], ["M9", 204.688, 48.000], ["M9", 204.688, 52.000], ["M9", 204.688, 56.000], ["M9", 201.563, 44.000], ["M9", 201.563, 48.000], ["M9", 201.563, 52.000], ["M9", 201.563, 56.000], ["M9", 198.438, 44.000], ["M9", 198.438, 48.000], ["M9", 198.438, 52.000], ["M9", 198.438, 56.000], ["M9", 195.313, 44.000], ["M9", 195.313, 48.000], ["M9", 195.313, 52.000], ["M9", 195.313, 56.000], ["M9", 192.188, 44.000], ["M9", 192.188, 48.000], ["M9", 192.188, 52.000], ["M9", 192.188, 56.000], ["M9", 207.813, 94.000], ["M9", 207.813, 98.000], ["M9", 207.813, 102.000], ["M9", 207.813, 106.000], ["M9", 204.688, 94.000], ["M9", 204.688, 98.000], ["M9", 204.688, 102.000], ["M9", 204.688, 106.000], ["M9", 201.563, 94.000], ["M9", 201.563, 98.000], ["M9", 201.563, 102.000], ["M9", 201.563, 106.000], ["M9", 198.438, 94.000], ["M9", 198.438, 98.000], ["M9", 198.438, 102.000], ["M9", 198.438, 106.000], ["M9", 195.313, 94.000], ["M9", 195.313, 98.000], ["M9", 195.313, 102.000], ["M9", 195.313, 106.000], ["M9", 192.188, 94.000], ["M9", 192.188, 98.000], ["M9", 192.188, 102.000], ["M9", 192.188, 106.000], ["M9", 207.813, 144.000], ["M9", 207.813, 148.000], ["M9", 207.813, 152.000], ["M9", 207.813, 156.000], ["M9", 204.688, 144.000], ["M9", 204.688, 148.000], ["M9", 204.688, 152.000], ["M9", 204.688, 156.000], ["M9", 201.563, 144.000], ["M9", 201.563, 148.000], ["M9", 201.563, 152.000], ["M9", 201.563, 156.000], ["M9", 198.438, 144.000], ["M9", 198.438, 148.000], ["M9", 198.438, 152.000], ["M9", 198.438, 156.000], ["M9", 195.313, 144.000], ["M9", 195.313, 148.000], ["M9", 195.313, 152.000], ["M9", 195.313, 156.000], ["M9", 192.188, 144.000], ["M9", 192.188, 148.000], ["M9", 192.188, 152.000], ["M9", 192.188, 156.000], ["M9", 207.813, 194.000], ["M9", 207.813, 198.000], ["M9", 207.813, 202.000], ["M9", 207.813, 206.000], ["M9", 204.688, 194.000], ["M9", 204.688, 198.000], ["M9", 204.688, 202.000], ["M9", 204.688, 206.000], ["M9", 201.563, 194.000], ["M9", 201.563, 198.000], ["M9", 201.563, 202.000], ["M9", 201.563, 206.000], ["M9", 198.438, 194.000], ["M9", 198.438, 198.000], ["M9", 198.438, 202.000], ["M9", 198.438, 206.000], ["M9", 195.313, 194.000], ["M9", 195.313, 198.000], ["M9", 195.313, 202.000], ["M9", 195.313, 206.000], ["M9", 192.188, 194.000], ["M9", 192.188, 198.000], ["M9", 192.188, 202.000], ["M9", 192.188, 206.000], ["M9", 257.813, 44.000], ["M9", 257.813, 48.000], ["M9", 257.813, 52.000], ["M9", 257.813, 56.000], ["M9", 254.688, 44.000], ["M9", 254.688, 48.000], ["M9", 254.688, 52.000], ["M9", 254.688, 56.000], ["M9", 251.563, 44.000], ["M9", 251.563, 48.000], ["M9", 251.563, 52.000], ["M9", 251.563, 56.000], ["M9", 248.438, 44.000], ["M9", 248.438, 48.000], ["M9", 248.438, 52.000], ["M9", 248.438, 56.000], ["M9", 245.313, 44.000], ["M9", 245.313, 48.000], ["M9", 245.313, 52.000], ["M9", 245.313, 56.000], ["M9", 242.188, 44.000], ["M9", 242.188, 48.000], ["M9", 242.188, 52.000], ["M9", 242.188, 56.000], ["M9", 257.813, 94.000], ["M9", 257.813, 98.000], ["M9", 257.813, 102.000], ["M9", 257.813, 106.000], ["M9", 254.688, 94.000], ["M9", 254.688, 98.000], ["M9", 254.688, 102.000], ["M9", 254.688, 106.000], ["M9", 251.563, 94.000], ["M9", 251.563, 98.000], ["M9", 251.563, 102.000], ["M9", 251.563, 106.000], ["M9", 248.438, 94.000], ["M9", 248.438, 98.000], ["M9", 248.438, 102.000], ["M9", 248.438, 106.000], ["M9", 245.313, 94.000], ["M9", 245.313, 98.000], ["M9", 245.313, 102.000], ["M9", 245.313, 106.000], ["M9", 242.188, 94.000], ["M9", 242.188, 98.000], ["M9", 242.188, 102.000], ["M9", 242.188, 106.000], ["M9", 257.813, 144.000], ["M9", 257.813, 148.000], ["M9", 257.813, 152.000], ["M9", 257.813, 156.000], ["M9", 254.688, 144.000], ["M9", 254.688, 148.000], ["M9", 254.688, 152.000], ["M9", 254.688, 156.000], ["M9", 251.563, 144.000], ["M9", 251.563, 148.000], ["M9", 251.563, 152.000], ["M9", 251.563, 156.000], ["M9", 248.438, 144.000], ["M9", 248.438, 148.000], ["M9", 248.438, 152.000], ["M9", 248.438, 156.000], ["M9", 245.313, 144.000], ["M9", 245.313, 148.000], ["M9", 245.313, 152.000], ["M9", 245.313, 156.000], ["M9", 242.188, 144.000], ["M9", 242.188, 148.000], ["M9", 242.188, 152.000], ["M9", 242.188, 156.000], ["M9", 257.813, 194.000], ["M9", 257.813, 198.000], ["M9", 257.813, 202.000], ["M9", 257.813, 206.000], ["M9", 254.688, 194.000], ["M9", 254.688, 198.000], ["M9", 254.688, 202.000], ["M9", 254.688, 206.000], ["M9", 251.563, 194.000], ["M9", 251.563, 198.000], ["M9", 251.563, 202.000], ["M9", 251.563, 206.000], ["M9", 248.438, 194.000], ["M9", 248.438, 198.000], ["M9", 248.438, 202.000], ["M9", 248.438, 206.000], ["M9", 245.313, 194.000], ["M9", 245.313, 198.000], ["M9", 245.313, 202.000], ["M9", 245.313, 206.000], ["M9", 242.188, 194.000], ["M9", 242.188, 198.000], ["M9", 242.188, 202.000], ["M9", 242.188, 206.000], ["M9", 307.813, 44.000], ["M9", 307.813, 48.000], ["M9", 307.813, 52.000], ["M9", 307.813, 56.000], ["M9", 304.688, 44.000], ["M9", 304.688, 48.000], ["M9", 304.688, 52.000], ["M9", 304.688, 56.000], ["M9", 301.563, 44.000], ["M9", 301.563, 48.000], ["M9", 301.563, 52.000], ["M9", 301.563, 56.000], ["M9", 298.438, 44.000], ["M9", 298.438, 48.000], ["M9", 298.438, 52.000], ["M9", 298.438, 56.000], ["M9", 295.313, 44.000], ["M9", 295.313, 48.000], ["M9", 295.313, 52.000], ["M9", 295.313, 56.000], ["M9", 292.188, 44.000], ["M9", 292.188, 48.000], ["M9", 292.188, 52.000], ["M9", 292.188, 56.000], ["M9", 307.813, 94.000], ["M9", 307.813, 98.000], ["M9", 307.813, 102.000], ["M9", 307.813, 106.000], ["M9", 304.688, 94.000], ["M9", 304.688, 98.000], ["M9", 304.688, 102.000], ["M9", 304.688, 106.000], ["M9", 301.563, 94.000], ["M9", 301.563, 98.000], ["M9", 301.563, 102.000], ["M9", 301.563, 106.000], ["M9", 298.438, 94.000], ["M9", 298.438, 98.000], ["M9", 298.438, 102.000], ["M9", 298.438, 106.000], ["M9", 295.313, 94.000], ["M9", 295.313, 98.000], ["M9", 295.313, 102.000], ["M9", 295.313, 106.000], ["M9", 292.188, 94.000], ["M9", 292.188, 98.000], ["M9", 292.188, 102.000], ["M9", 292.188, 106.000], ["M9", 307.813, 144.000], ["M9", 307.813, 148.000], ["M9", 307.813, 152.000], ["M9", 307.813, 156.000], ["M9", 304.688, 144.000], ["M9", 304.688, 148.000], ["M9", 304.688, 152.000], ["M9", 304.688, 156.000], ["M9", 301.563, 144.000], ["M9", 301.563, 148.000], ["M9", 301.563, 152.000], ["M9", 301.563, 156.000], ["M9", 298.438, 144.000], ["M9", 298.438, 148.000], ["M9", 298.438, 152.000], ["M9", 298.438, 156.000], ["M9", 295.313, 144.000], ["M9", 295.313, 148.000], ["M9", 295.313, 152.000], ["M9", 295.313, 156.000], ["M9", 292.188, 144.000], ["M9", 292.188, 148.000], ["M9", 292.188, 152.000], ["M9", 292.188, 156.000], ["M9", 307.813, 194.000], ["M9", 307.813, 198.000], ["M9", 307.813, 202.000], ["M9", 307.813, 206.000], ["M9", 304.688, 194.000], ["M9", 304.688, 198.000], ["M9", 304.688, 202.000], ["M9", 304.688, 206.000], ["M9", 301.563, 194.000], ["M9", 301.563, 198.000], ["M9", 301.563, 202.000], ["M9", 301.563, 206.000], ["M9", 298.438, 194.000], ["M9", 298.438, 198.000], ["M9", 298.438, 202.000], ["M9", 298.438, 206.000], ["M9", 295.313, 194.000], ["M9", 295.313, 198.000], ["M9", 295.313, 202.000], ["M9", 295.313, 206.000], ["M9", 292.188, 194.000], ["M9", 292.188, 198.000], ["M9", 292.188, 202.000], ["M9", 292.188, 206.000], ["M9", 357.813, 44.000], ["M9", 357.813, 48.000], ["M9", 357.813, 52.000], ["M9", 357.813, 56.000], ["M9", 354.688, 44.000], ["M9", 354.688, 48.000], ["M9", 354.688, 52.000], ["M9", 354.688, 56.000], ["M9", 351.563, 44.000], ["M9", 351.563, 48.000], ["M9", 351.563, 52.000], ["M9", 351.563, 56.000], ["M9", 348.438, 44.000], ["M9", 348.438, 48.000], ["M9", 348.438, 52.000], ["M9", 348.438, 56.000], ["M9", 345.313, 44.000], ["M9", 345.313, 48.000], ["M9", 345.313, 52.000], ["M9", 345.313, 56.000], ["M9", 342.188, 44.000], ["M9", 342.188, 48.000], ["M9", 342.188, 52.000], ["M9", 342.188, 56.000], ["M9", 357.813, 94.000], ["M9", 357.813, 98.000], ["M9", 357.813, 102.000], ["M9", 357.813, 106.000], ["M9", 354.688, 94.000], ["M9", 354.688, 98.000], ["M9", 354.688, 102.000], ["M9", 354.688, 106.000], ["M9", 351.563, 94.000], ["M9", 351.563, 98.000], ["M9", 351.563, 102.000], ["M9", 351.563, 106.000], ["M9", 348.438, 94.000], ["M9", 348.438, 98.000], ["M9", 348.438, 102.000], ["M9", 348.438, 106.000], ["M9", 345.313, 94.000], ["M9", 345.313, 98.000], ["M9", 345.313, 102.000], ["M9", 345.313, 106.000], ["M9", 342.188, 94.000], ["M9", 342.188, 98.000], ["M9", 342.188, 102.000], ["M9", 342.188, 106.000], ["M9", 357.813, 144.000], ["M9", 357.813, 148.000], ["M9", 357.813, 152.000], ["M9", 357.813, 156.000], ["M9", 354.688, 144.000], ["M9", 354.688, 148.000], ["M9", 354.688, 152.000], ["M9", 354.688, 156.000], ["M9", 351.563, 144.000], ["M9", 351.563, 148.000], ["M9", 351.563, 152.000], ["M9", 351.563, 156.000], ["M9", 348.438, 144.000], ["M9", 348.438, 148.000], ["M9", 348.438, 152.000], ["M9", 348.438, 156.000], ["M9", 345.313, 144.000], ["M9", 345.313, 148.000], ["M9", 345.313, 152.000], ["M9", 345.313, 156.000], ["M9", 342.188, 144.000], ["M9", 342.188, 148.000], ["M9", 342.188, 152.000], ["M9", 342.188, 156.000], ["M9", 357.813, 194.000], ["M9", 357.813, 198.000], ["M9", 357.813, 202.000], ["M9", 357.813, 206.000], ["M9", 354.688, 194.000], ["M9", 354.688, 198.000], ["M9", 354.688, 202.000], ["M9", 354.688, 206.000], ["M9", 351.563, 194.000], ["M9", 351.563, 198.000], ["M9", 351.563, 202.000], ["M9", 351.563, 206.000], ["M9", 348.438, 194.000], ["M9", 348.438, 198.000], ["M9", 348.438, 202.000], ["M9", 348.438, 206.000], ["M9", 345.313, 194.000], ["M9", 345.313, 198.000], ["M9", 345.313, 202.000], ["M9", 345.313, 206.000], ["M9", 342.188, 194.000], ["M9", 342.188, 198.000], ["M9", 342.188, 202.000], ["M9", 342.188, 206.000], ["M9", 407.813, 44.000], ["M9", 407.813, 48.000], ["M9", 407.813, 52.000], ["M9", 407.813, 56.000], ["M9", 404.688, 44.000], ["M9", 404.688, 48.000], ["M9", 404.688, 52.000], ["M9", 404.688, 56.000], ["M9", 401.563, 44.000], ["M9", 401.563, 48.000], ["M9", 401.563, 52.000], ["M9", 401.563, 56.000], ["M9", 398.438, 44.000], ["M9", 398.438, 48.000], ["M9", 398.438, 52.000], ["M9", 398.438, 56.000], ["M9", 395.313, 44.000], ["M9", 395.313, 48.000], ["M9", 395.313, 52.000], ["M9", 395.313, 56.000], ["M9", 392.188, 44.000], ["M9", 392.188, 48.000], ["M9", 392.188, 52.000], ["M9", 392.188, 56.000], ["M9", 407.813, 94.000], ["M9", 407.813, 98.000], ["M9", 407.813, 102.000], ["M9", 407.813, 106.000], ["M9", 404.688, 94.000], ["M9", 404.688, 98.000], ["M9", 404.688, 102.000], ["M9", 404.688, 106.000], ["M9", 401.563, 94.000], ["M9", 401.563, 98.000], ["M9", 401.563, 102.000], ["M9", 401.563, 106.000], ["M9", 398.438, 94.000], ["M9", 398.438, 98.000], ["M9", 398.438, 102.000], ["M9", 398.438, 106.000], ["M9", 395.313, 94.000], ["M9", 395.313, 98.000], ["M9", 395.313, 102.000], ["M9", 395.313, 106.000], ["M9", 392.188, 94.000], ["M9", 392.188, 98.000], ["M9", 392.188, 102.000], ["M9", 392.188, 106.000], ["M9", 407.813, 144.000], ["M9", 407.813, 148.000], ["M9", 407.813, 152.000], ["M9", 407.813, 156.000], ["M9", 404.688, 144.000], ["M9", 404.688, 148.000], ["M9", 404.688, 152.000], ["M9", 404.688, 156.000], ["M9", 401.563, 144.000], ["M9", 401.563, 148.000], ["M9", 401.563, 152.000], ["M9", 401.563, 156.000], ["M9", 398.438, 144.000], ["M9", 398.438, 148.000], ["M9", 398.438, 152.000], ["M9", 398.438, 156.000], ["M9", 395.313, 144.000], ["M9", 395.313, 148.000], ["M9", 395.313, 152.000], ["M9", 395.313, 156.000], ["M9", 392.188, 144.000], ["M9", 392.188, 148.000], ["M9", 392.188, 152.000], ["M9", 392.188, 156.000], ["M9", 407.813, 194.000], ["M9", 407.813, 198.000], ["M9", 407.813, 202.000], ["M9", 407.813, 206.000], ["M9", 404.688, 194.000], ["M9", 404.688, 198.000], ["M9", 404.688, 202.000], ["M9", 404.688, 206.000], ["M9", 401.563, 194.000], ["M9", 401.563, 198.000], ["M9", 401.563, 202.000], ["M9", 401.563, 206.000], ["M9", 398.438, 194.000], ["M9", 398.438, 198.000], ["M9", 398.438, 202.000], ["M9", 398.438, 206.000], ["M9", 395.313, 194.000], ["M9", 395.313, 198.000], ["M9", 395.313, 202.000], ["M9", 395.313, 206.000], ["M9", 392.188, 194.000], ["M9", 392.188, 198.000], ["M9", 392.188, 202.000], ["M9", 392.188, 206.000], ["M9", 457.813, 44.000], ["M9", 457.813, 48.000], ["M9", 457.813, 52.000], ["M9", 457.813, 56.000], ["M9", 454.688, 44.000], ["M9", 454.688, 48.000], ["M9", 454.688, 52.000], ["M9", 454.688, 56.000], ["M9", 451.563, 44.000], ["M9", 451.563, 48.000], ["M9", 451.563, 52.000], ["M9", 451.563, 56.000], ["M9", 448.438, 44.000], ["M9", 448.438, 48.000], ["M9", 448.438, 52.000], ["M9", 448.438, 56.000], ["M9", 445.313, 44.000], ["M9", 445.313, 48.000], ["M9", 445.313, 52.000], ["M9", 445.313, 56.000], ["M9", 442.188, 44.000], ["M9", 442.188, 48.000], ["M9", 442.188, 52.000], ["M9", 442.188, 56.000], ["M9", 457.813, 94.000], ["M9", 457.813, 98.000], ["M9", 457.813, 102.000], ["M9", 457.813, 106.000], ["M9", 454.688, 94.000], ["M9", 454.688, 98.000], ["M9", 454.688, 102.000], ["M9", 454.688, 106.000], ["M9", 451.563, 94.000], ["M9", 451.563, 98.000], ["M9", 451.563, 102.000], ["M9", 451.563, 106.000], ["M9", 448.438, 94.000], ["M9", 448.438, 98.000], ["M9", 448.438, 102.000], ["M9", 448.438, 106.000], ["M9", 445.313, 94.000], ["M9", 445.313, 98.000], ["M9", 445.313, 102.000], ["M9", 445.313, 106.000], ["M9", 442.188, 94.000], ["M9", 442.188, 98.000], ["M9", 442.188, 102.000], ["M9", 442.188, 106.000], ["M9", 457.813, 144.000], ["M9", 457.813, 148.000], ["M9", 457.813, 152.000], ["M9", 457.813, 156.000], ["M9", 454.688, 144.000], ["M9", 454.688, 148.000], ["M9", 454.688, 152.000], ["M9", 454.688, 156.000], ["M9", 451.563, 144.000], ["M9", 451.563, 148.000], ["M9", 451.563, 152.000], ["M9", 451.563, 156.000], ["M9", 448.438, 144.000], ["M9", 448.438, 148.000], ["M9", 448.438, 152.000], ["M9", 448.438, 156.000], ["M9", 445.313, 144.000], ["M9", 445.313, 148.000], ["M9", 445.313, 152.000], ["M9", 445.313, 156.000], ["M9", 442.188, 144.000], ["M9", 442.188, 148.000], ["M9", 442.188, 152.000], ["M9", 442.188, 156.000], ["M9", 457.813, 194.000], ["M9", 457.813, 198.000], ["M9", 457.813, 202.000], ["M9", 457.813, 206.000], ["M9", 454.688, 194.000], ["M9", 454.688, 198.000], ["M9", 454.688, 202.000], ["M9", 454.688, 206.000], ["M9", 451.563, 194.000], ["M9", 451.563, 198.000], ["M9", 451.563, 202.000], ["M9", 451.563, 206.000], ["M9", 448.438, 194.000], ["M9", 448.438, 198.000], ["M9", 448.438, 202.000], ["M9", 448.438, 206.000], ["M9", 445.313, 194.000], ["M9", 445.313, 198.000], ["M9", 445.313, 202.000], ["M9", 445.313, 206.000], ["M9", 442.188, 194.000], ["M9", 442.188, 198.000], ["M9", 442.188, 202.000], ["M9", 442.188, 206.000], ["M9", 507.813, 44.000], ["M9", 507.813, 48.000], ["M9", 507.813, 52.000], ["M9", 507.813, 56.000], ["M9", 504.688, 44.000], ["M9", 504.688, 48.000], ["M9", 504.688, 52.000], ["M9", 504.688, 56.000], ["M9", 501.563, 44.000], ["M9", 501.563, 48.000], ["M9", 501.563, 52.000], ["M9", 501.563, 56.000], ["M9", 498.438, 44.000], ["M9", 498.438, 48.000], ["M9", 498.438, 52.000], ["M9", 498.438, 56.000], ["M9", 495.313, 44.000], ["M9", 495.313, 48.000], ["M9", 495.313, 52.000], ["M9", 495.313, 56.000], ["M9", 492.188, 44.000], ["M9", 492.188, 48.000], ["M9", 492.188, 52.000], ["M9", 492.188, 56.000], ["M9", 507.813, 94.000], ["M9", 507.813, 98.000], ["M9", 507.813, 102.000], ["M9", 507.813, 106.000], ["M9", 504.688, 94.000], ["M9", 504.688, 98.000], ["M9", 504.688, 102.000], ["M9", 504.688, 106.000], ["M9", 501.563, 94.000], ["M9", 501.563, 98.000], ["M9", 501.563, 102.000], ["M9", 501.563, 106.000], ["M9", 498.438, 94.000], ["M9", 498.438, 98.000], ["M9", 498.438, 102.000], ["M9", 498.438, 106.000], ["M9", 495.313, 94.000], ["M9", 495.313, 98.000], ["M9", 495.313, 102.000], ["M9", 495.313, 106.000], ["M9", 492.188, 94.000], ["M9", 492.188, 98.000], ["M9", 492.188, 102.000], ["M9", 492.188, 106.000], ["M9", 507.813, 144.000], ["M9", 507.813, 148.000], ["M9", 507.813, 152.000], ["M9", 507.813, 156.000], ["M9", 504.688, 144.000], ["M9", 504.688, 148.000], ["M9", 504.688, 152.000], ["M9", 504.688, 156.000], ["M9", 501.563, 144.000], ["M9", 501.563, 148.000], ["M9", 501.563, 152.000], ["M9", 501.563, 156.000], ["M9", 498.438, 144.000], ["M9", 498.438, 148.000], ["M9", 498.438, 152.000], ["M9", 498.438, 156.000], ["M9", 495.313, 144.000], ["M9", 495.313, 148.000], ["M9", 495.313, 152.000], ["M9", 495.313, 156.000], ["M9", 492.188, 144.000], ["M9", 492.188, 148.000], ["M9", 492.188, 152.000], ["M9", 492.188, 156.000], ["M9", 507.813, 194.000], ["M9", 507.813, 198.000], ["M9", 507.813, 202.000], ["M9", 507.813, 206.000], ["M9", 504.688, 194.000], ["M9", 504.688, 198.000], ["M9", 504.688, 202.000], ["M9", 504.688, 206.000], ["M9", 501.563, 194.000], ["M9", 501.563, 198.000], ["M9", 501.563, 202.000], ["M9", 501.563, 206.000], ["M9", 498.438, 194.000], ["M9", 498.438, 198.000], ["M9", 498.438, 202.000], ["M9", 498.438, 206.000], ["M9", 495.313, 194.000], ["M9", 495.313, 198.000], ["M9", 495.313, 202.000], ["M9", 495.313, 206.000], ["M9", 492.188, 194.000], ["M9", 492.188, 198.000], ["M9", 492.188, 202.000], ["M9", 492.188, 206.000]]
sources.VDD_SNS = [["M9", 306.000, 169.000], ["M9", 306.000, 173.000], ["M9", 306.000, 177.000], ["M9", 306.000, 181.000], ["M9", 302.000, 169.000], ["M9", 302.000, 173.000], ["M9", 302.000, 177.000], ["M9", 302.000, 181.000], ["M9", 298.000, 169.000], ["M9", 298.000, 173.000], ["M9", 298.000, 177.000], ["M9", 298.000, 181.000], ["M9", 294.000, 169.000], ["M9", 294.000, 173.000], ["M9", 294.000, 177.000], ["M9", 294.000, 181.000]]
sources.VSS_SNS = [["M9", 306.000, 219.000], ["M9", 306.000, 223.000], ["M9", 306.000, 227.000], ["M9", 306.000, 231.000], ["M9", 302.000, 219.000], ["M9", 302.000, 223.000], ["M9", 302.000, 227.000], ["M9", 302.000, 231.000], ["M9", 298.000, 219.000], ["M9", 298.000, 223.000], ["M9", 298.000, 227.000], ["M9", 298.000, 231.000], ["M9", 294.000, 219.000], ["M9", 294.000, 223.000], ["M9", 294.000, 227.000], ["M9", 294.000, 231.000]]
