# Feed points on the M9 straps under each bump pad, written by
# flow/wge/bumps.tcl (make top-bumps) from the floorplan's grid
[power]
sources.VDD = [["M9", 30.000, 169.000], ["M9", 30.000, 173.000], ["M9", 30.000, 177.000], ["M9", 30.000, 181.000], ["M9", 25.000, 169.000], ["M9", 25.000, 173.000], ["M9", 25.000, 177.000], ["M9", 25.000, 181.000], ["M9", 20.000, 169.000], ["M9", 20.000, 173.000], ["M9", 20.000, 177.000], ["M9", 20.000, 181.000], ["M9", 30.000, 219.000], ["M9", 30.000, 223.000], ["M9", 30.000, 227.000], ["M9", 30.000, 231.000], ["M9", 25.000, 219.000], ["M9", 25.000, 223.000], ["M9", 25.000, 227.000], ["M9", 25.000, 231.000], ["M9", 20.000, 219.000], ["M9", 20.000, 223.000], ["M9", 20.000, 227.000], ["M9", 20.000, 231.000], ["M9", 80.000, 169.000], ["M9", 80.000, 173.000], ["M9", 80.000, 177.000], ["M9", 80.000, 181.000], ["M9", 75.000, 169.000], ["M9", 75.000, 173.000], ["M9", 75.000, 177.000], ["M9", 75.000, 181.000], ["M9", 70.000, 169.000], ["M9", 70.000, 173.000], ["M9", 70.000, 177.000], ["M9", 70.000, 181.000], ["M9", 80.000, 219.000], ["M9", 80.000, 223.000], ["M9", 80.000, 227.000], ["M9", 80.000, 231.000], ["M9", 75.000, 219.000], ["M9", 75.000, 223.000], ["M9", 75.000, 227.000], ["M9", 75.000, 231.000], ["M9", 70.000, 219.000], ["M9", 70.000, 223.000], ["M9", 70.000, 227.000], ["M9", 70.000, 231.000], ["M9", 130.000, 169.000], ["M9", 130.000, 173.000], ["M9", 130.000, 177.000], ["M9", 130.000, 181.000], ["M9", 125.000, 169.000], ["M9", 125.000, 173.000], ["M9", 125.000, 177.000], ["M9", 125.000, 181.000], ["M9", 120.000, 169.000], ["M9", 120.000, 173.000], ["M9", 120.000, 177.000], ["M9", 120.000, 181.000], ["M9", 130.000, 219.000], ["M9", 130.000, 223.000], ["M9", 130.000, 227.000], ["M9", 130.000, 231.000], ["M9", 125.000, 219.000], ["M9", 125.000, 223.000], ["M9", 125.000, 227.000], ["M9", 125.000, 231.000], ["M9", 120.000, 219.000], ["M9", 120.000, 223.000], ["M9", 120.000, 227.000], ["M9", 120.000, 231.000], ["M9", 180.000, 169.000], ["M9", 180.000, 173.000], ["M9", 180.000, 177.000], ["M9", 180.000, 181.000], ["M9", 175.000, 169.000], ["M9", 175.000, 173.000], ["M9", 175.000, 177.000], ["M9", 175.000, 181.000], ["M9", 170.000, 169.000], ["M9", 170.000, 173.000], ["M9", 170.000, 177.000], ["M9", 170.000, 181.000], ["M9", 180.000, 219.000], ["M9", 180.000, 223.000], ["M9", 180.000, 227.000], ["M9", 180.000, 231.000], ["M9", 175.000, 219.000], ["M9", 175.000, 223.000], ["M9", 175.000, 227.000], ["M9", 175.000, 231.000], ["M9", 170.000, 219.000], ["M9", 170.000, 223.000], ["M9", 170.000, 227.000], ["M9", 170.000, 231.000], ["M9", 230.000, 19.000], ["M9", 230.000, 23.000], ["M9", 230.000, 27.000], ["M9", 230.000, 31.000], ["M9", 225.000, 19.000], ["M9", 225.000, 23.000], ["M9", 225.000, 27.000], ["M9", 225.000, 31.000], ["M9", 220.000, 19.000], ["M9", 220.000, 23.000], ["M9", 220.000, 27.000], ["M9", 220.000, 31.000], ["M9", 230.000, 69.000], ["M9", 230.000, 73.000], ["M9", 230.000, 77.000], ["M9", 230.000, 81.000], ["M9", 225.000, 69.000], ["M9", 225.000, 73.000], ["M9", 225.000, 77.000], ["M9", 225.000, 81.000], ["M9", 220.000, 69.000], ["M9", 220.000, 73.000], ["M9", 220.000, 77.000], ["M9", 220.000, 81.000], ["M9", 230.000, 119.000], ["M9", 230.000, 123.000], ["M9", 230.000, 127.000], ["M9", 230.000, 131.000], ["M9", 225.000, 119.000], ["M9", 225.000, 123.000], ["M9", 225.000, 127.000], ["M9", 225.000, 131.000], ["M9", 220.000, 119.000], ["M9", 220.000, 123.000], ["M9", 220.000, 127.000], ["M9", 220.000, 131.000], ["M9", 230.000, 169.000], ["M9", 230.000, 173.000], ["M9", 230.000, 177.000], ["M9", 230.000, 181.000], ["M9", 225.000, 169.000], ["M9", 225.000, 173.000], ["M9", 225.000, 177.000], ["M9", 225.000, 181.000], ["M9", 220.000, 169.000], ["M9", 220.000, 173.000], ["M9", 220.000, 177.000], ["M9", 220.000, 181.000], ["M9", 230.000, 219.000], ["M9", 230.000, 223.000], ["M9", 230.000, 227.000], ["M9", 230.000, 231.000], ["M9", 225.000, 219.000], ["M9", 225.000, 223.000], ["M9", 225.000, 227.000], ["M9", 225.000, 231.000], ["M9", 220.000, 219.000], ["M9", 220.000, 223.000], ["M9", 220.000, 227.000], ["M9", 220.000, 231.000], ["M9", 280.000, 19.000], ["M9", 280.000, 23.000], ["M9", 280.000, 27.000], ["M9", 280.000, 31.000], ["M9", 275.000, 19.000], ["M9", 275.000, 23.000], ["M9", 275.000, 27.000], ["M9", 275.000, 31.000], ["M9", 270.000, 19.000], ["M9", 270.000, 23.000], ["M9", 270.000, 27.000], ["M9", 270.000, 31.000], ["M9", 280.000, 69.000], ["M9", 280.000, 73.000], ["M9", 280.000, 77.000], ["M9", 280.000, 81.000], ["M9", 275.000, 69.000], ["M9", 275.000, 73.000], ["M9", 275.000, 77.000], ["M9", 275.000, 81.000], ["M9", 270.000, 69.000], ["M9", 270.000, 73.000], ["M9", 270.000, 77.000], ["M9", 270.000, 81.000], ["M9", 280.000, 119.000], ["M9", 280.000, 123.000], ["M9", 280.000, 127.000], ["M9", 280.000, 131.000], ["M9", 275.000, 119.000], ["M9", 275.000, 123.000], ["M9", 275.000, 127.000], ["M9", 275.000, 131.000], ["M9", 270.000, 119.000], ["M9", 270.000, 123.000], ["M9", 270.000, 127.000], ["M9", 270.000, 131.000], ["M9", 280.000, 169.000], ["M9", 280.000, 173.000], ["M9", 280.000, 177.000], ["M9", 280.000, 181.000], ["M9", 275.000, 169.000], ["M9", 275.000, 173.000], ["M9", 275.000, 177.000], ["M9", 275.000, 181.000], ["M9", 270.000, 169.000], ["M9", 270.000, 173.000], ["M9", 270.000, 177.000], ["M9", 270.000, 181.000], ["M9", 280.000, 219.000], ["M9", 280.000, 223.000], ["M9", 280.000, 227.000], ["M9", 280.000, 231.000], ["M9", 275.000, 219.000], ["M9", 275.000, 223.000], ["M9", 275.000, 227.000], ["M9", 275.000, 231.000], ["M9", 270.000, 219.000], ["M9", 270.000, 223.000], ["M9", 270.000, 227.000], ["M9", 270.000, 231.000], ["M9", 330.000, 19.000], ["M9", 330.000, 23.000], ["M9", 330.000, 27.000], ["M9", 330.000, 31.000], ["M9", 325.000, 19.000], ["M9", 325.000, 23.000], ["M9", 325.000, 27.000], ["M9", 325.000, 31.000], ["M9", 320.000, 19.000], ["M9", 320.000, 23.000], ["M9", 320.000, 27.000], ["M9", 320.000, 31.000], ["M9", 330.000, 69.000], ["M9", 330.000, 73.000], ["M9", 330.000, 77.000], ["M9", 330.000, 81.000], ["M9", 325.000, 69.000], ["M9", 325.000, 73.000], ["M9", 325.000, 77.000], ["M9", 325.000, 81.000], ["M9", 320.000, 69.000], ["M9", 320.000, 73.000], ["M9", 320.000, 77.000], ["M9", 320.000, 81.000], ["M9", 330.000, 119.000], ["M9", 330.000, 123.000], ["M9", 330.000, 127.000], ["M9", 330.000, 131.000], ["M9", 325.000, 119.000], ["M9", 325.000, 123.000], ["M9", 325.000, 127.000], ["M9", 325.000, 131.000], ["M9", 320.000, 119.000], ["M9", 320.000, 123.000], ["M9", 320.000, 127.000], ["M9", 320.000, 131.000], ["M9", 330.000, 169.000], ["M9", 330.000, 173.000], ["M9", 330.000, 177.000], ["M9", 330.000, 181.000], ["M9", 325.000, 169.000], ["M9", 325.000, 173.000], ["M9", 325.000, 177.000], ["M9", 325.000, 181.000], ["M9", 320.000, 169.000], ["M9", 320.000, 173.000], ["M9", 320.000, 177.000], ["M9", 320.000, 181.000], ["M9", 330.000, 219.000], ["M9", 330.000, 223.000], ["M9", 330.000, 227.000], ["M9", 330.000, 231.000], ["M9", 325.000, 219.000], ["M9", 325.000, 223.000], ["M9", 325.000, 227.000], ["M9", 325.000, 231.000], ["M9", 320.000, 219.000], ["M9", 320.000, 223.000], ["M9", 320.000, 227.000], ["M9", 320.000, 231.000], ["M9", 380.000, 19.000], ["M9", 380.000, 23.000], ["M9", 380.000, 27.000], ["M9", 380.000, 31.000], ["M9", 375.000, 19.000], ["M9", 375.000, 23.000], ["M9", 375.000, 27.000], ["M9", 375.000, 31.000], ["M9", 370.000, 19.000], ["M9", 370.000, 23.000], ["M9", 370.000, 27.000], ["M9", 370.000, 31.000], ["M9", 380.000, 69.000], ["M9", 380.000, 73.000], ["M9", 380.000, 77.000], ["M9", 380.000, 81.000], ["M9", 375.000, 69.000], ["M9", 375.000, 73.000], ["M9", 375.000, 77.000], ["M9", 375.000, 81.000], ["M9", 370.000, 69.000], ["M9", 370.000, 73.000], ["M9", 370.000, 77.000], ["M9", 370.000, 81.000], ["M9", 380.000, 119.000], ["M9", 380.000, 123.000], ["M9", 380.000, 127.000], ["M9", 380.000, 131.000], ["M9", 375.000, 119.000], ["M9", 375.000, 123.000], ["M9", 375.000, 127.000], ["M9", 375.000, 131.000], ["M9", 370.000, 119.000], ["M9", 370.000, 123.000], ["M9", 370.000, 127.000], ["M9", 370.000, 131.000], ["M9", 380.000, 169.000], ["M9", 380.000, 173.000], ["M9", 380.000, 177.000], ["M9", 380.000, 181.000], ["M9", 375.000, 169.000], ["M9", 375.000, 173.000], ["M9", 375.000, 177.000], ["M9", 375.000, 181.000], ["M9", 370.000, 169.000], ["M9", 370.000, 173.000], ["M9", 370.000, 177.000], ["M9", 370.000, 181.000], ["M9", 380.000, 219.000], ["M9", 380.000, 223.000], ["M9", 380.000, 227.000], ["M9", 380.000, 231.000], ["M9", 375.000, 219.000], ["M9", 375.000, 223.000], ["M9", 375.000, 227.000], ["M9", 375.000, 231.000], ["M9", 370.000, 219.000], ["M9", 370.000, 223.000], ["M9", 370.000, 227.000], ["M9", 370.000, 231.000], ["M9", 430.000, 19.000], ["M9", 430.000, 23.000], ["M9", 430.000, 27.000], ["M9", 430.000, 31.000], ["M9", 425.000, 19.000], ["M9", 425.000, 23.000], ["M9", 425.000, 27.000], ["M9", 425.000, 31.000], ["M9", 420.000, 19.000], ["M9", 420.000, 23.000], ["M9", 420.000, 27.000], ["M9", 420.000, 31.000], ["M9", 430.000, 69.000], ["M9", 430.000, 73.000], ["M9", 430.000, 77.000], ["M9", 430.000, 81.000], ["M9", 425.000, 69.000], ["M9", 425.000, 73.000], ["M9", 425.000, 77.000], ["M9", 425.000, 81.000], ["M9", 420.000, 69.000], ["M9", 420.000, 73.000], ["M9", 420.000, 77.000], ["M9", 420.000, 81.000], ["M9", 430.000, 119.000], ["M9", 430.000, 123.000], ["M9", 430.000, 127.000], ["M9", 430.000, 131.000], ["M9", 425.000, 119.000], ["M9", 425.000, 123.000], ["M9", 425.000, 127.000], ["M9", 425.000, 131.000], ["M9", 420.000, 119.000], ["M9", 420.000, 123.000], ["M9", 420.000, 127.000], ["M9", 420.000, 131.000], ["M9", 430.000, 169.000], ["M9", 430.000, 173.000], ["M9", 430.000, 177.000], ["M9", 430.000, 181.000], ["M9", 425.000, 169.000], ["M9", 425.000, 173.000], ["M9", 425.000, 177.000], ["M9", 425.000, 181.000], ["M9", 420.000, 169.000], ["M9", 420.000, 173.000], ["M9", 420.000, 177.000], ["M9", 420.000, 181.000], ["M9", 430.000, 219.000], ["M9", 430.000, 223.000], ["M9", 430.000, 227.000], ["M9", 430.000, 231.000], ["M9", 425.000, 219.000], ["M9", 425.000, 223.000], ["M9", 425.000, 227.000], ["M9", 425.000, 231.000], ["M9", 420.000, 219.000], ["M9", 420.000, 223.000], ["M9", 420.000, 227.000], ["M9", 420.000, 231.000], ["M9", 480.000, 19.000], ["M9", 480.000, 23.000], ["M9", 480.000, 27.000], ["M9", 480.000, 31.000], ["M9", 475.000, 19.000], ["M9", 475.000, 23.000], ["M9", 475.000, 27.000], ["M9", 475.000, 31.000], ["M9", 470.000, 19.000], ["M9", 470.000, 23.000], ["M9", 470.000, 27.000], ["M9", 470.000, 31.000], ["M9", 480.000, 69.000], ["M9", 480.000, 73.000], ["M9", 480.000, 77.000], ["M9", 480.000, 81.000], ["M9", 475.000, 69.000], ["M9", 475.000, 73.000], ["M9", 475.000, 77.000], ["M9", 475.000, 81.000], ["M9", 470.000, 69.000], ["M9", 470.000, 73.000], ["M9", 470.000, 77.000], ["M9", 470.000, 81.000], ["M9", 480.000, 119.000], ["M9", 480.000, 123.000], ["M9", 480.000, 127.000], ["M9", 480.000, 131.000], ["M9", 475.000, 119.000], ["M9", 475.000, 123.000], ["M9", 475.000, 127.000], ["M9", 475.000, 131.000], ["M9", 470.000, 119.000], ["M9", 470.000, 123.000], ["M9", 470.000, 127.000], ["M9", 470.000, 131.000], ["M9", 480.000, 169.000], ["M9", 480.000, 173.000], ["M9", 480.000, 177.000], ["M9", 480.000, 181.000], ["M9", 475.000, 169.000], ["M9", 475.000, 173.000], ["M9", 475.000, 177.000], ["M9", 475.000, 181.000], ["M9", 470.000, 169.000], ["M9", 470.000, 173.000], ["M9", 470.000, 177.000], ["M9", 470.000, 181.000], ["M9", 480.000, 219.000], ["M9", 480.000, 223.000], ["M9", 480.000, 227.000], ["M9", 480.000, 231.000], ["M9", 475.000, 219.000], ["M9", 475.000, 223.000], ["M9", 475.000, 227.000], ["M9", 475.000, 231.000], ["M9", 470.000, 219.000], ["M9", 470.000, 223.000], ["M9", 470.000, 227.000], ["M9", 470.000, 231.000]]
sources.VSS = [["M9", 55.000, 144.000], ["M9", 55.000, 148.000], ["M9", 55.000, 152.000], ["M9", 55.000, 156.000], ["M9", 50.000, 144.000], ["M9", 50.000, 148.000], ["M9", 50.000, 152.000], ["M9", 50.000, 156.000], ["M9", 45.000, 144.000], ["M9", 45.000, 148.000], ["M9", 45.000, 152.000], ["M9", 45.000, 156.000], ["M9", 55.000, 194.000], ["M9", 55.000, 198.000], ["M9", 55.000, 202.000], ["M9", 55.000, 206.000], ["M9", 50.000, 194.000], ["M9", 50.000, 198.000], ["M9", 50.000, 202.000], ["M9", 50.000, 206.000], ["M9", 45.000, 194.000], ["M9", 45.000, 198.000], ["M9", 45.000, 202.000], ["M9", 45.000, 206.000], ["M9", 105.000, 144.000], ["M9", 105.000, 148.000], ["M9", 105.000, 152.000], ["M9", 105.000, 156.000], ["M9", 100.000, 144.000], ["M9", 100.000, 148.000], ["M9", 100.000, 152.000], ["M9", 100.000, 156.000], ["M9", 95.000, 144.000], ["M9", 95.000, 148.000], ["M9", 95.000, 152.000], ["M9", 95.000, 156.000], ["M9", 105.000, 194.000], ["M9", 105.000, 198.000], ["M9", 105.000, 202.000], ["M9", 105.000, 206.000], ["M9", 100.000, 194.000], ["M9", 100.000, 198.000], ["M9", 100.000, 202.000], ["M9", 100.000, 206.000], ["M9", 95.000, 194.000], ["M9", 95.000, 198.000], ["M9", 95.000, 202.000], ["M9", 95.000, 206.000], ["M9", 155.000, 144.000], ["M9", 155.000, 148.000], ["M9", 155.000, 152.000], ["M9", 155.000, 156.000], ["M9", 150.000, 144.000], ["M9", 150.000, 148.000], ["M9", 150.000, 152.000], ["M9", 150.000, 156.000], ["M9", 145.000, 144.000], ["M9", 145.000, 148.000], ["M9", 145.000, 152.000], ["M9", 145.000, 156.000], ["M9", 155.000, 194.000], ["M9", 155.000, 198.000], ["M9", 155.000, 202.000], ["M9", 155.000, 206.000], ["M9", 150.000, 194.000], ["M9", 150.000, 198.000], ["M9", 150.000, 202.000], ["M9", 150.000, 206.000], ["M9", 145.000, 194.000], ["M9", 145.000, 198.000], ["M9", 145.000, 202.000], ["M9", 145.000, 206.000], ["M9", 205.000, 44.000], ["M9", 205.000, 48.000], ["M9", 205.000, 52.000], ["M9", 205.000, 56.000], ["M9", 200.000, 44.000], ["M9", 200.000, 48.000], ["M9", 200.000, 52.000], ["M9", 200.000, 56.000], ["M9", 195.000, 44.000], ["M9", 195.000, 48.000], ["M9", 195.000, 52.000], ["M9", 195.000, 56.000], ["M9", 205.000, 94.000], ["M9", 205.000, 98.000], ["M9", 205.000, 102.000], ["M9", 205.000, 106.000], ["M9", 200.000, 94.000], ["M9", 200.000, 98.000], ["M9", 200.000, 102.000], ["M9", 200.000, 106.000], ["M9", 195.000, 94.000], ["M9", 195.000, 98.000], ["M9", 195.000, 102.000], ["M9", 195.000, 106.000], ["M9", 205.000, 144.000], ["M9", 205.000, 148.000], ["M9", 205.000, 152.000], ["M9", 205.000, 156.000], ["M9", 200.000, 144.000], ["M9", 200.000, 148.000], ["M9", 200.000, 152.000], ["M9", 200.000, 156.000], ["M9", 195.000, 144.000], ["M9", 195.000, 148.000], ["M9", 195.000, 152.000], ["M9", 195.000, 156.000], ["M9", 205.000, 194.000], ["M9", 205.000, 198.000], ["M9", 205.000, 202.000], ["M9", 205.000, 206.000], ["M9", 200.000, 194.000], ["M9", 200.000, 198.000], ["M9", 200.000, 202.000], ["M9", 200.000, 206.000], ["M9", 195.000, 194.000], ["M9", 195.000, 198.000], ["M9", 195.000, 202.000], ["M9", 195.000, 206.000], ["M9", 255.000, 44.000], ["M9", 255.000, 48.000], ["M9", 255.000, 52.000], ["M9", 255.000, 56.000], ["M9", 250.000, 44.000], ["M9", 250.000, 48.000], ["M9", 250.000, 52.000], ["M9", 250.000, 56.000], ["M9", 245.000, 44.000], ["M9", 245.000, 48.000], ["M9", 245.000, 52.000], ["M9", 245.000, 56.000], ["M9", 255.000, 94.000], ["M9", 255.000, 98.000], ["M9", 255.000, 102.000], ["M9", 255.000, 106.000], ["M9", 250.000, 94.000], ["M9", 250.000, 98.000], ["M9", 250.000, 102.000], ["M9", 250.000, 106.000], ["M9", 245.000, 94.000], ["M9", 245.000, 98.000], ["M9", 245.000, 102.000], ["M9", 245.000, 106.000], ["M9", 255.000, 144.000], ["M9", 255.000, 148.000], ["M9", 255.000, 152.000], ["M9", 255.000, 156.000], ["M9", 250.000, 144.000], ["M9", 250.000, 148.000], ["M9", 250.000, 152.000], ["M9", 250.000, 156.000], ["M9", 245.000, 144.000], ["M9", 245.000, 148.000], ["M9", 245.000, 152.000], ["M9", 245.000, 156.000], ["M9", 255.000, 194.000], ["M9", 255.000, 198.000], ["M9", 255.000, 202.000], ["M9", 255.000, 206.000], ["M9", 250.000, 194.000], ["M9", 250.000, 198.000], ["M9", 250.000, 202.000], ["M9", 250.000, 206.000], ["M9", 245.000, 194.000], ["M9", 245.000, 198.000], ["M9", 245.000, 202.000], ["M9", 245.000, 206.000], ["M9", 305.000, 44.000], ["M9", 305.000, 48.000], ["M9", 305.000, 52.000], ["M9", 305.000, 56.000], ["M9", 300.000, 44.000], ["M9", 300.000, 48.000], ["M9", 300.000, 52.000], ["M9", 300.000, 56.000], ["M9", 295.000, 44.000], ["M9", 295.000, 48.000], ["M9", 295.000, 52.000], ["M9", 295.000, 56.000], ["M9", 305.000, 94.000], ["M9", 305.000, 98.000], ["M9", 305.000, 102.000], ["M9", 305.000, 106.000], ["M9", 300.000, 94.000], ["M9", 300.000, 98.000], ["M9", 300.000, 102.000], ["M9", 300.000, 106.000], ["M9", 295.000, 94.000], ["M9", 295.000, 98.000], ["M9", 295.000, 102.000], ["M9", 295.000, 106.000], ["M9", 305.000, 144.000], ["M9", 305.000, 148.000], ["M9", 305.000, 152.000], ["M9", 305.000, 156.000], ["M9", 300.000, 144.000], ["M9", 300.000, 148.000], ["M9", 300.000, 152.000], ["M9", 300.000, 156.000], ["M9", 295.000, 144.000], ["M9", 295.000, 148.000], ["M9", 295.000, 152.000], ["M9", 295.000, 156.000], ["M9", 305.000, 194.000], ["M9", 305.000, 198.000], ["M9", 305.000, 202.000], ["M9", 305.000, 206.000], ["M9", 300.000, 194.000], ["M9", 300.000, 198.000], ["M9", 300.000, 202.000], ["M9", 300.000, 206.000], ["M9", 295.000, 194.000], ["M9", 295.000, 198.000], ["M9", 295.000, 202.000], ["M9", 295.000, 206.000], ["M9", 355.000, 44.000], ["M9", 355.000, 48.000], ["M9", 355.000, 52.000], ["M9", 355.000, 56.000], ["M9", 350.000, 44.000], ["M9", 350.000, 48.000], ["M9", 350.000, 52.000], ["M9", 350.000, 56.000], ["M9", 345.000, 44.000], ["M9", 345.000, 48.000], ["M9", 345.000, 52.000], ["M9", 345.000, 56.000], ["M9", 355.000, 94.000], ["M9", 355.000, 98.000], ["M9", 355.000, 102.000], ["M9", 355.000, 106.000], ["M9", 350.000, 94.000], ["M9", 350.000, 98.000], ["M9", 350.000, 102.000], ["M9", 350.000, 106.000], ["M9", 345.000, 94.000], ["M9", 345.000, 98.000], ["M9", 345.000, 102.000], ["M9", 345.000, 106.000], ["M9", 355.000, 144.000], ["M9", 355.000, 148.000], ["M9", 355.000, 152.000], ["M9", 355.000, 156.000], ["M9", 350.000, 144.000], ["M9", 350.000, 148.000], ["M9", 350.000, 152.000], ["M9", 350.000, 156.000], ["M9", 345.000, 144.000], ["M9", 345.000, 148.000], ["M9", 345.000, 152.000], ["M9", 345.000, 156.000], ["M9", 355.000, 194.000], ["M9", 355.000, 198.000], ["M9", 355.000, 202.000], ["M9", 355.000, 206.000], ["M9", 350.000, 194.000], ["M9", 350.000, 198.000], ["M9", 350.000, 202.000], ["M9", 350.000, 206.000], ["M9", 345.000, 194.000], ["M9", 345.000, 198.000], ["M9", 345.000, 202.000], ["M9", 345.000, 206.000], ["M9", 405.000, 44.000], ["M9", 405.000, 48.000], ["M9", 405.000, 52.000], ["M9", 405.000, 56.000], ["M9", 400.000, 44.000], ["M9", 400.000, 48.000], ["M9", 400.000, 52.000], ["M9", 400.000, 56.000], ["M9", 395.000, 44.000], ["M9", 395.000, 48.000], ["M9", 395.000, 52.000], ["M9", 395.000, 56.000], ["M9", 405.000, 94.000], ["M9", 405.000, 98.000], ["M9", 405.000, 102.000], ["M9", 405.000, 106.000], ["M9", 400.000, 94.000], ["M9", 400.000, 98.000], ["M9", 400.000, 102.000], ["M9", 400.000, 106.000], ["M9", 395.000, 94.000], ["M9", 395.000, 98.000], ["M9", 395.000, 102.000], ["M9", 395.000, 106.000], ["M9", 405.000, 144.000], ["M9", 405.000, 148.000], ["M9", 405.000, 152.000], ["M9", 405.000, 156.000], ["M9", 400.000, 144.000], ["M9", 400.000, 148.000], ["M9", 400.000, 152.000], ["M9", 400.000, 156.000], ["M9", 395.000, 144.000], ["M9", 395.000, 148.000], ["M9", 395.000, 152.000], ["M9", 395.000, 156.000], ["M9", 405.000, 194.000], ["M9", 405.000, 198.000], ["M9", 405.000, 202.000], ["M9", 405.000, 206.000], ["M9", 400.000, 194.000], ["M9", 400.000, 198.000], ["M9", 400.000, 202.000], ["M9", 400.000, 206.000], ["M9", 395.000, 194.000], ["M9", 395.000, 198.000], ["M9", 395.000, 202.000], ["M9", 395.000, 206.000], ["M9", 455.000, 44.000], ["M9", 455.000, 48.000], ["M9", 455.000, 52.000], ["M9", 455.000, 56.000], ["M9", 450.000, 44.000], ["M9", 450.000, 48.000], ["M9", 450.000, 52.000], ["M9", 450.000, 56.000], ["M9", 445.000, 44.000], ["M9", 445.000, 48.000], ["M9", 445.000, 52.000], ["M9", 445.000, 56.000], ["M9", 455.000, 94.000], ["M9", 455.000, 98.000], ["M9", 455.000, 102.000], ["M9", 455.000, 106.000], ["M9", 450.000, 94.000], ["M9", 450.000, 98.000], ["M9", 450.000, 102.000], ["M9", 450.000, 106.000], ["M9", 445.000, 94.000], ["M9", 445.000, 98.000], ["M9", 445.000, 102.000], ["M9", 445.000, 106.000], ["M9", 455.000, 144.000], ["M9", 455.000, 148.000], ["M9", 455.000, 152.000], ["M9", 455.000, 156.000], ["M9", 450.000, 144.000], ["M9", 450.000, 148.000], ["M9", 450.000, 152.000], ["M9", 450.000, 156.000], ["M9", 445.000, 144.000], ["M9", 445.000, 148.000], ["M9", 445.000, 152.000], ["M9", 445.000, 156.000], ["M9", 455.000, 194.000], ["M9", 455.000, 198.000], ["M9", 455.000, 202.000], ["M9", 455.000, 206.000], ["M9", 450.000, 194.000], ["M9", 450.000, 198.000], ["M9", 450.000, 202.000], ["M9", 450.000, 206.000], ["M9", 445.000, 194.000], ["M9", 445.000, 198.000], ["M9", 445.000, 202.000], ["M9", 445.000, 206.000], ["M9", 505.000, 44.000], ["M9", 505.000, 48.000], ["M9", 505.000, 52.000], ["M9", 505.000, 56.000], ["M9", 500.000, 44.000], ["M9", 500.000, 48.000], ["M9", 500.000, 52.000], ["M9", 500.000, 56.000], ["M9", 495.000, 44.000], ["M9", 495.000, 48.000], ["M9", 495.000, 52.000], ["M9", 495.000, 56.000], ["M9", 505.000, 94.000], ["M9", 505.000, 98.000], ["M9", 505.000, 102.000], ["M9", 505.000, 106.000], ["M9", 500.000, 94.000], ["M9", 500.000, 98.000], ["M9", 500.000, 102.000], ["M9", 500.000, 106.000], ["M9", 495.000, 94.000], ["M9", 495.000, 98.000], ["M9", 495.000, 102.000], ["M9", 495.000, 106.000], ["M9", 505.000, 144.000], ["M9", 505.000, 148.000], ["M9", 505.000, 152.000], ["M9", 505.000, 156.000], ["M9", 500.000, 144.000], ["M9", 500.000, 148.000], ["M9", 500.000, 152.000], ["M9", 500.000, 156.000], ["M9", 495.000, 144.000], ["M9", 495.000, 148.000], ["M9", 495.000, 152.000], ["M9", 495.000, 156.000], ["M9", 505.000, 194.000], ["M9", 505.000, 198.000], ["M9", 505.000, 202.000], ["M9", 505.000, 206.000], ["M9", 500.000, 194.000], ["M9", 500.000, 198.000], ["M9", 500.000, 202.000], ["M9", 500.000, 206.000], ["M9", 495.000, 194.000], ["M9", 495.000, 198.000], ["M9", 495.000, 202.000], ["M9", 495.000, 206.000]]
sources.VDD_SNS = [["M9", 306.000, 169.000], ["M9", 306.000, 173.000], ["M9", 306.000, 177.000], ["M9", 306.000, 181.000], ["M9", 302.000, 169.000], ["M9", 302.000, 173.000], ["M9", 302.000, 177.000], ["M9", 302.000, 181.000], ["M9", 298.000, 169.000], ["M9", 298.000, 173.000], ["M9", 298.000, 177.000], ["M9", 298.000, 181.000], ["M9", 294.000, 169.000], ["M9", 294.000, 173.000], ["M9", 294.000, 177.000], ["M9", 294.000, 181.000]]
sources.VSS_SNS = [["M9", 306.000, 219.000], ["M9", 306.000, 223.000], ["M9", 306.000, 227.000], ["M9", 306.000, 231.000], ["M9", 302.000, 219.000], ["M9", 302.000, 223.000], ["M9", 302.000, 227.000], ["M9", 302.000, 231.000], ["M9", 298.000, 219.000], ["M9", 298.000, 223.000], ["M9", 298.000, 227.000], ["M9", 298.000, 231.000], ["M9", 294.000, 219.000], ["M9", 294.000, 223.000], ["M9", 294.000, 227.000], ["M9", 294.000, 231.000]]
