# Feed points on the M9 straps under each bump pad, written by
# flow/wge/bumps.tcl (make top-bumps) from the floorplan's grid
[power]
sources.VDD = [["M9", 31.000, 169.000], ["M9", 31.000, 173.000], ["M9", 31.000, 177.000], ["M9", 31.000, 181.000], ["M9", 27.000, 169.000], ["M9", 27.000, 173.000], ["M9", 27.000, 177.000], ["M9", 27.000, 181.000], ["M9", 23.000, 169.000], ["M9", 23.000, 173.000], ["M9", 23.000, 177.000], ["M9", 23.000, 181.000], ["M9", 19.000, 169.000], ["M9", 19.000, 173.000], ["M9", 19.000, 177.000], ["M9", 19.000, 181.000], ["M9", 31.000, 219.000], ["M9", 31.000, 223.000], ["M9", 31.000, 227.000], ["M9", 31.000, 231.000], ["M9", 27.000, 219.000], ["M9", 27.000, 223.000], ["M9", 27.000, 227.000], ["M9", 27.000, 231.000], ["M9", 23.000, 219.000], ["M9", 23.000, 223.000], ["M9", 23.000, 227.000], ["M9", 23.000, 231.000], ["M9", 19.000, 219.000], ["M9", 19.000, 223.000], ["M9", 19.000, 227.000], ["M9", 19.000, 231.000], ["M9", 81.000, 169.000], ["M9", 81.000, 173.000], ["M9", 81.000, 177.000], ["M9", 81.000, 181.000], ["M9", 77.000, 169.000], ["M9", 77.000, 173.000], ["M9", 77.000, 177.000], ["M9", 77.000, 181.000], ["M9", 73.000, 169.000], ["M9", 73.000, 173.000], ["M9", 73.000, 177.000], ["M9", 73.000, 181.000], ["M9", 69.000, 169.000], ["M9", 69.000, 173.000], ["M9", 69.000, 177.000], ["M9", 69.000, 181.000], ["M9", 81.000, 219.000], ["M9", 81.000, 223.000], ["M9", 81.000, 227.000], ["M9", 81.000, 231.000], ["M9", 77.000, 219.000], ["M9", 77.000, 223.000], ["M9", 77.000, 227.000], ["M9", 77.000, 231.000], ["M9", 73.000, 219.000], ["M9", 73.000, 223.000], ["M9", 73.000, 227.000], ["M9", 73.000, 231.000], ["M9", 69.000, 219.000], ["M9", 69.000, 223.000], ["M9", 69.000, 227.000], ["M9", 69.000, 231.000], ["M9", 131.000, 169.000], ["M9", 131.000, 173.000], ["M9", 131.000, 177.000], ["M9", 131.000, 181.000], ["M9", 127.000, 169.000], ["M9", 127.000, 173.000], ["M9", 127.000, 177.000], ["M9", 127.000, 181.000], ["M9", 123.000, 169.000], ["M9", 123.000, 173.000], ["M9", 123.000, 177.000], ["M9", 123.000, 181.000], ["M9", 119.000, 169.000], ["M9", 119.000, 173.000], ["M9", 119.000, 177.000], ["M9", 119.000, 181.000], ["M9", 131.000, 219.000], ["M9", 131.000, 223.000], ["M9", 131.000, 227.000], ["M9", 131.000, 231.000], ["M9", 127.000, 219.000], ["M9", 127.000, 223.000], ["M9", 127.000, 227.000], ["M9", 127.000, 231.000], ["M9", 123.000, 219.000], ["M9", 123.000, 223.000], ["M9", 123.000, 227.000], ["M9", 123.000, 231.000], ["M9", 119.000, 219.000], ["M9", 119.000, 223.000], ["M9", 119.000, 227.000], ["M9", 119.000, 231.000], ["M9", 181.000, 169.000], ["M9", 181.000, 173.000], ["M9", 181.000, 177.000], ["M9", 181.000, 181.000], ["M9", 177.000, 169.000], ["M9", 177.000, 173.000], ["M9", 177.000, 177.000], ["M9", 177.000, 181.000], ["M9", 173.000, 169.000], ["M9", 173.000, 173.000], ["M9", 173.000, 177.000], ["M9", 173.000, 181.000], ["M9", 169.000, 169.000], ["M9", 169.000, 173.000], ["M9", 169.000, 177.000], ["M9", 169.000, 181.000], ["M9", 181.000, 219.000], ["M9", 181.000, 223.000], ["M9", 181.000, 227.000], ["M9", 181.000, 231.000], ["M9", 177.000, 219.000], ["M9", 177.000, 223.000], ["M9", 177.000, 227.000], ["M9", 177.000, 231.000], ["M9", 173.000, 219.000], ["M9", 173.000, 223.000], ["M9", 173.000, 227.000], ["M9", 173.000, 231.000], ["M9", 169.000, 219.000], ["M9", 169.000, 223.000], ["M9", 169.000, 227.000], ["M9", 169.000, 231.000], ["M9", 231.000, 20.200], ["M9", 231.000, 24.200], ["M9", 231.000, 28.200], ["M9", 231.000, 32.200], ["M9", 227.000, 20.200], ["M9", 227.000, 24.200], ["M9", 227.000, 28.200], ["M9", 227.000, 32.200], ["M9", 223.000, 20.200], ["M9", 223.000, 24.200], ["M9", 223.000, 28.200], ["M9", 223.000, 32.200], ["M9", 219.000, 20.200], ["M9", 219.000, 24.200], ["M9", 219.000, 28.200], ["M9", 219.000, 32.200], ["M9", 231.000, 69.000], ["M9", 231.000, 73.000], ["M9", 231.000, 77.000], ["M9", 231.000, 81.000], ["M9", 227.000, 69.000], ["M9", 227.000, 73.000], ["M9", 227.000, 77.000], ["M9", 227.000, 81.000], ["M9", 223.000, 69.000], ["M9", 223.000, 73.000], ["M9", 223.000, 77.000], ["M9", 223.000, 81.000], ["M9", 219.000, 69.000], ["M9", 219.000, 73.000], ["M9", 219.000, 77.000], ["M9", 219.000, 81.000], ["M9", 231.000, 119.000], ["M9", 231.000, 123.000], ["M9", 231.000, 127.000], ["M9", 231.000, 131.000], ["M9", 227.000, 119.000], ["M9", 227.000, 123.000], ["M9", 227.000, 127.000], ["M9", 227.000, 131.000], ["M9", 223.000, 119.000], ["M9", 223.000, 123.000], ["M9", 223.000, 127.000], ["M9", 223.000, 131.000], ["M9", 219.000, 119.000], ["M9", 219.000, 123.000], ["M9", 219.000, 127.000], ["M9", 219.000, 131.000], ["M9", 231.000, 169.000], ["M9", 231.000, 173.000], ["M9", 231.000, 177.000], ["M9", 231.000, 181.000], ["M9", 227.000, 169.000], ["M9", 227.000, 173.000], ["M9", 227.000, 177.000], ["M9", 227.000, 181.000], ["M9", 223.000, 169.000], ["M9", 223.000, 173.000], ["M9", 223.000, 177.000], ["M9", 223.000, 181.000], ["M9", 219.000, 169.000], ["M9", 219.000, 173.000], ["M9", 219.000, 177.000], ["M9", 219.000, 181.000], ["M9", 231.000, 219.000], ["M9", 231.000, 223.000], ["M9", 231.000, 227.000], ["M9", 231.000, 231.000], ["M9", 227.000, 219.000], ["M9", 227.000, 223.000], ["M9", 227.000, 227.000], ["M9", 227.000, 231.000], ["M9", 223.000, 219.000], ["M9", 223.000, 223.000], ["M9", 223.000, 227.000], ["M9", 223.000, 231.000], ["M9", 219.000, 219.000], ["M9", 219.000, 223.000], ["M9", 219.000, 227.000], ["M9", 219.000, 231.000], ["M9", 281.000, 20.200], ["M9", 281.000, 24.200], ["M9", 281.000, 28.200], ["M9", 281.000, 32.200], ["M9", 277.000, 20.200], ["M9", 277.000, 24.200], ["M9", 277.000, 28.200], ["M9", 277.000, 32.200], ["M9", 273.000, 20.200], ["M9", 273.000, 24.200], ["M9", 273.000, 28.200], ["M9", 273.000, 32.200], ["M9", 269.000, 20.200], ["M9", 269.000, 24.200], ["M9", 269.000, 28.200], ["M9", 269.000, 32.200], ["M9", 281.000, 69.000], ["M9", 281.000, 73.000], ["M9", 281.000, 77.000], ["M9", 281.000, 81.000], ["M9", 277.000, 69.000], ["M9", 277.000, 73.000], ["M9", 277.000, 77.000], ["M9", 277.000, 81.000], ["M9", 273.000, 69.000], ["M9", 273.000, 73.000], ["M9", 273.000, 77.000], ["M9", 273.000, 81.000], ["M9", 269.000, 69.000], ["M9", 269.000, 73.000], ["M9", 269.000, 77.000], ["M9", 269.000, 81.000], ["M9", 281.000, 119.000], ["M9", 281.000, 123.000], ["M9", 281.000, 127.000], ["M9", 281.000, 131.000], ["M9", 277.000, 119.000], ["M9", 277.000, 123.000], ["M9", 277.000, 127.000], ["M9", 277.000, 131.000], ["M9", 273.000, 119.000], ["M9", 273.000, 123.000], ["M9", 273.000, 127.000], ["M9", 273.000, 131.000], ["M9", 269.000, 119.000], ["M9", 269.000, 123.000], ["M9", 269.000, 127.000], ["M9", 269.000, 131.000], ["M9", 281.000, 169.000], ["M9", 281.000, 173.000], ["M9", 281.000, 177.000], ["M9", 281.000, 181.000], ["M9", 277.000, 169.000], ["M9", 277.000, 173.000], ["M9", 277.000, 177.000], ["M9", 277.000, 181.000], ["M9", 273.000, 169.000], ["M9", 273.000, 173.000], ["M9", 273.000, 177.000], ["M9", 273.000, 181.000], ["M9", 269.000, 169.000], ["M9", 269.000, 173.000], ["M9", 269.000, 177.000], ["M9", 269.000, 181.000], ["M9", 281.000, 219.000], ["M9", 281.000, 223.000], ["M9", 281.000, 227.000], ["M9", 281.000, 231.000], ["M9", 277.000, 219.000], ["M9", 277.000, 223.000], ["M9", 277.000, 227.000], ["M9", 277.000, 231.000], ["M9", 273.000, 219.000], ["M9", 273.000, 223.000], ["M9", 273.000, 227.000], ["M9", 273.000, 231.000], ["M9", 269.000, 219.000], ["M9", 269.000, 223.000], ["M9", 269.000, 227.000], ["M9", 269.000, 231.000], ["M9", 331.000, 20.200], ["M9", 331.000, 24.200], ["M9", 331.000, 28.200], ["M9", 331.000, 32.200], ["M9", 327.000, 20.200], ["M9", 327.000, 24.200], ["M9", 327.000, 28.200], ["M9", 327.000, 32.200], ["M9", 323.000, 20.200], ["M9", 323.000, 24.200], ["M9", 323.000, 28.200], ["M9", 323.000, 32.200], ["M9", 319.000, 20.200], ["M9", 319.000, 24.200], ["M9", 319.000, 28.200], ["M9", 319.000, 32.200], ["M9", 331.000, 69.000], ["M9", 331.000, 73.000], ["M9", 331.000, 77.000], ["M9", 331.000, 81.000], ["M9", 327.000, 69.000], ["M9", 327.000, 73.000], ["M9", 327.000, 77.000], ["M9", 327.000, 81.000], ["M9", 323.000, 69.000], ["M9", 323.000, 73.000], ["M9", 323.000, 77.000], ["M9", 323.000, 81.000], ["M9", 319.000, 69.000], ["M9", 319.000, 73.000], ["M9", 319.000, 77.000], ["M9", 319.000, 81.000], ["M9", 331.000, 119.000], ["M9", 331.000, 123.000], ["M9", 331.000, 127.000], ["M9", 331.000, 131.000], ["M9", 327.000, 119.000], ["M9", 327.000, 123.000], ["M9", 327.000, 127.000], ["M9", 327.000, 131.000], ["M9", 323.000, 119.000], ["M9", 323.000, 123.000], ["M9", 323.000, 127.000], ["M9", 323.000, 131.000], ["M9", 319.000, 119.000], ["M9", 319.000, 123.000], ["M9", 319.000, 127.000], ["M9", 319.000, 131.000], ["M9", 331.000, 169.000], ["M9", 331.000, 173.000], ["M9", 331.000, 177.000], ["M9", 331.000, 181.000], ["M9", 327.000, 169.000], ["M9", 327.000, 173.000], ["M9", 327.000, 177.000], ["M9", 327.000, 181.000], ["M9", 323.000, 169.000], ["M9", 323.000, 173.000], ["M9", 323.000, 177.000], ["M9", 323.000, 181.000], ["M9", 319.000, 169.000], ["M9", 319.000, 173.000], ["M9", 319.000, 177.000], ["M9", 319.000, 181.000], ["M9", 331.000, 219.000], ["M9", 331.000, 223.000], ["M9", 331.000, 227.000], ["M9", 331.000, 231.000], ["M9", 327.000, 219.000], ["M9", 327.000, 223.000], ["M9", 327.000, 227.000], ["M9", 327.000, 231.000], ["M9", 323.000, 219.000], ["M9", 323.000, 223.000], ["M9", 323.000, 227.000], ["M9", 323.000, 231.000], ["M9", 319.000, 219.000], ["M9", 319.000, 223.000], ["M9", 319.000, 227.000], ["M9", 319.000, 231.000], ["M9", 381.000, 20.200], ["M9", 381.000, 24.200], ["M9", 381.000, 28.200], ["M9", 381.000, 32.200], ["M9", 377.000, 20.200], ["M9", 377.000, 24.200], ["M9", 377.000, 28.200], ["M9", 377.000, 32.200], ["M9", 373.000, 20.200], ["M9", 373.000, 24.200], ["M9", 373.000, 28.200], ["M9", 373.000, 32.200], ["M9", 369.000, 20.200], ["M9", 369.000, 24.200], ["M9", 369.000, 28.200], ["M9", 369.000, 32.200], ["M9", 381.000, 69.000], ["M9", 381.000, 73.000], ["M9", 381.000, 77.000], ["M9", 381.000, 81.000], ["M9", 377.000, 69.000], ["M9", 377.000, 73.000], ["M9", 377.000, 77.000], ["M9", 377.000, 81.000], ["M9", 373.000, 69.000], ["M9", 373.000, 73.000], ["M9", 373.000, 77.000], ["M9", 373.000, 81.000], ["M9", 369.000, 69.000], ["M9", 369.000, 73.000], ["M9", 369.000, 77.000], ["M9", 369.000, 81.000], ["M9", 381.000, 119.000], ["M9", 381.000, 123.000], ["M9", 381.000, 127.000], ["M9", 381.000, 131.000], ["M9", 377.000, 119.000], ["M9", 377.000, 123.000], ["M9", 377.000, 127.000], ["M9", 377.000, 131.000], ["M9", 373.000, 119.000], ["M9", 373.000, 123.000], ["M9", 373.000, 127.000], ["M9", 373.000, 131.000], ["M9", 369.000, 119.000], ["M9", 369.000, 123.000], ["M9", 369.000, 127.000], ["M9", 369.000, 131.000], ["M9", 381.000, 169.000], ["M9", 381.000, 173.000], ["M9", 381.000, 177.000], ["M9", 381.000, 181.000], ["M9", 377.000, 169.000], ["M9", 377.000, 173.000], ["M9", 377.000, 177.000], ["M9", 377.000, 181.000], ["M9", 373.000, 169.000], ["M9", 373.000, 173.000], ["M9", 373.000, 177.000], ["M9", 373.000, 181.000], ["M9", 369.000, 169.000], ["M9", 369.000, 173.000], ["M9", 369.000, 177.000], ["M9", 369.000, 181.000], ["M9", 381.000, 219.000], ["M9", 381.000, 223.000], ["M9", 381.000, 227.000], ["M9", 381.000, 231.000], ["M9", 377.000, 219.000], ["M9", 377.000, 223.000], ["M9", 377.000, 227.000], ["M9", 377.000, 231.000], ["M9", 373.000, 219.000], ["M9", 373.000, 223.000], ["M9", 373.000, 227.000], ["M9", 373.000, 231.000], ["M9", 369.000, 219.000], ["M9", 369.000, 223.000], ["M9", 369.000, 227.000], ["M9", 369.000, 231.000], ["M9", 431.000, 20.200], ["M9", 431.000, 24.200], ["M9", 431.000, 28.200], ["M9", 431.000, 32.200], ["M9", 427.000, 20.200], ["M9", 427.000, 24.200], ["M9", 427.000, 28.200], ["M9", 427.000, 32.200], ["M9", 423.000, 20.200], ["M9", 423.000, 24.200], ["M9", 423.000, 28.200], ["M9", 423.000, 32.200], ["M9", 419.000, 20.200], ["M9", 419.000, 24.200], ["M9", 419.000, 28.200], ["M9", 419.000, 32.200], ["M9", 431.000, 69.000], ["M9", 431.000, 73.000], ["M9", 431.000, 77.000], ["M9", 431.000, 81.000], ["M9", 427.000, 69.000], ["M9", 427.000, 73.000], ["M9", 427.000, 77.000], ["M9", 427.000, 81.000], ["M9", 423.000, 69.000], ["M9", 423.000, 73.000], ["M9", 423.000, 77.000], ["M9", 423.000, 81.000], ["M9", 419.000, 69.000], ["M9", 419.000, 73.000], ["M9", 419.000, 77.000], ["M9", 419.000, 81.000], ["M9", 431.000, 119.000], ["M9", 431.000, 123.000], ["M9", 431.000, 127.000], ["M9", 431.000, 131.000], ["M9", 427.000, 119.000], ["M9", 427.000, 123.000], ["M9", 427.000, 127.000], ["M9", 427.000, 131.000], ["M9", 423.000, 119.000], ["M9", 423.000, 123.000], ["M9", 423.000, 127.000], ["M9", 423.000, 131.000], ["M9", 419.000, 119.000], ["M9", 419.000, 123.000], ["M9", 419.000, 127.000], ["M9", 419.000, 131.000], ["M9", 431.000, 169.000], ["M9", 431.000, 173.000], ["M9", 431.000, 177.000], ["M9", 431.000, 181.000], ["M9", 427.000, 169.000], ["M9", 427.000, 173.000], ["M9", 427.000, 177.000], ["M9", 427.000, 181.000], ["M9", 423.000, 169.000], ["M9", 423.000, 173.000], ["M9", 423.000, 177.000], ["M9", 423.000, 181.000], ["M9", 419.000, 169.000], ["M9", 419.000, 173.000], ["M9", 419.000, 177.000], ["M9", 419.000, 181.000], ["M9", 431.000, 219.000], ["M9", 431.000, 223.000], ["M9", 431.000, 227.000], ["M9", 431.000, 231.000], ["M9", 427.000, 219.000], ["M9", 427.000, 223.000], ["M9", 427.000, 227.000], ["M9", 427.000, 231.000], ["M9", 423.000, 219.000], ["M9", 423.000, 223.000], ["M9", 423.000, 227.000], ["M9", 423.000, 231.000], ["M9", 419.000, 219.000], ["M9", 419.000, 223.000], ["M9", 419.000, 227.000], ["M9", 419.000, 231.000], ["M9", 481.000, 20.200], ["M9", 481.000, 24.200], ["M9", 481.000, 28.200], ["M9", 481.000, 32.200], ["M9", 477.000, 20.200], ["M9", 477.000, 24.200], ["M9", 477.000, 28.200], ["M9", 477.000, 32.200], ["M9", 473.000, 20.200], ["M9", 473.000, 24.200], ["M9", 473.000, 28.200], ["M9", 473.000, 32.200], ["M9", 469.000, 20.200], ["M9", 469.000, 24.200], ["M9", 469.000, 28.200], ["M9", 469.000, 32.200], ["M9", 481.000, 69.000], ["M9", 481.000, 73.000], ["M9", 481.000, 77.000], ["M9", 481.000, 81.000], ["M9", 477.000, 69.000], ["M9", 477.000, 73.000], ["M9", 477.000, 77.000], ["M9", 477.000, 81.000], ["M9", 473.000, 69.000], ["M9", 473.000, 73.000], ["M9", 473.000, 77.000], ["M9", 473.000, 81.000], ["M9", 469.000, 69.000], ["M9", 469.000, 73.000], ["M9", 469.000, 77.000], ["M9", 469.000, 81.000], ["M9", 481.000, 119.000], ["M9", 481.000, 123.000], ["M9", 481.000, 127.000], ["M9", 481.000, 131.000], ["M9", 477.000, 119.000], ["M9", 477.000, 123.000], ["M9", 477.000, 127.000], ["M9", 477.000, 131.000], ["M9", 473.000, 119.000], ["M9", 473.000, 123.000], ["M9", 473.000, 127.000], ["M9", 473.000, 131.000], ["M9", 469.000, 119.000], ["M9", 469.000, 123.000], ["M9", 469.000, 127.000], ["M9", 469.000, 131.000], ["M9", 481.000, 169.000], ["M9", 481.000, 173.000], ["M9", 481.000, 177.000], ["M9", 481.000, 181.000], ["M9", 477.000, 169.000], ["M9", 477.000, 173.000], ["M9", 477.000, 177.000], ["M9", 477.000, 181.000], ["M9", 473.000, 169.000], ["M9", 473.000, 173.000], ["M9", 473.000, 177.000], ["M9", 473.000, 181.000], ["M9", 469.000, 169.000], ["M9", 469.000, 173.000], ["M9", 469.000, 177.000], ["M9", 469.000, 181.000], ["M9", 481.000, 219.000], ["M9", 481.000, 223.000], ["M9", 481.000, 227.000], ["M9", 481.000, 231.000], ["M9", 477.000, 219.000], ["M9", 477.000, 223.000], ["M9", 477.000, 227.000], ["M9", 477.000, 231.000], ["M9", 473.000, 219.000], ["M9", 473.000, 223.000], ["M9", 473.000, 227.000], ["M9", 473.000, 231.000], ["M9", 469.000, 219.000], ["M9", 469.000, 223.000], ["M9", 469.000, 227.000], ["M9", 469.000, 231.000]]
sources.VSS = [["M9", 56.000, 145.200], ["M9", 56.000, 149.200], ["M9", 56.000, 153.200], ["M9", 56.000, 157.200], ["M9", 52.000, 145.200], ["M9", 52.000, 149.200], ["M9", 52.000, 153.200], ["M9", 52.000, 157.200], ["M9", 48.000, 145.200], ["M9", 48.000, 149.200], ["M9", 48.000, 153.200], ["M9", 48.000, 157.200], ["M9", 44.000, 145.200], ["M9", 44.000, 149.200], ["M9", 44.000, 153.200], ["M9", 44.000, 157.200], ["M9", 56.000, 194.000], ["M9", 56.000, 198.000], ["M9", 56.000, 202.000], ["M9", 56.000, 206.000], ["M9", 52.000, 194.000], ["M9", 52.000, 198.000], ["M9", 52.000, 202.000], ["M9", 52.000, 206.000], ["M9", 48.000, 194.000], ["M9", 48.000, 198.000], ["M9", 48.000, 202.000], ["M9", 48.000, 206.000], ["M9", 44.000, 194.000], ["M9", 44.000, 198.000], ["M9", 44.000, 202.000], ["M9", 44.000, 206.000], ["M9", 106.000, 145.200], ["M9", 106.000, 149.200], ["M9", 106.000, 153.200], ["M9", 106.000, 157.200], ["M9", 102.000, 145.200], ["M9", 102.000, 149.200], ["M9", 102.000, 153.200], ["M9", 102.000, 157.200], ["M9", 98.000, 145.200], ["M9", 98.000, 149.200], ["M9", 98.000, 153.200], ["M9", 98.000, 157.200], ["M9", 94.000, 145.200], ["M9", 94.000, 149.200], ["M9", 94.000, 153.200], ["M9", 94.000, 157.200], ["M9", 106.000, 194.000], ["M9", 106.000, 198.000], ["M9", 106.000, 202.000], ["M9", 106.000, 206.000], ["M9", 102.000, 194.000], ["M9", 102.000, 198.000], ["M9", 102.000, 202.000], ["M9", 102.000, 206.000], ["M9", 98.000, 194.000], ["M9", 98.000, 198.000], ["M9", 98.000, 202.000], ["M9", 98.000, 206.000], ["M9", 94.000, 194.000], ["M9", 94.000, 198.000], ["M9", 94.000, 202.000], ["M9", 94.000, 206.000], ["M9", 156.000, 145.200], ["M9", 156.000, 149.200], ["M9", 156.000, 153.200], ["M9", 156.000, 157.200], ["M9", 152.000, 145.200], ["M9", 152.000, 149.200], ["M9", 152.000, 153.200], ["M9", 152.000, 157.200], ["M9", 148.000, 145.200], ["M9", 148.000, 149.200], ["M9", 148.000, 153.200], ["M9", 148.000, 157.200], ["M9", 144.000, 145.200], ["M9", 144.000, 149.200], ["M9", 144.000, 153.200], ["M9", 144.000, 157.200], ["M9", 156.000, 194.000], ["M9", 156.000, 198.000], ["M9", 156.000, 202.000], ["M9", 156.000, 206.000], ["M9", 152.000, 194.000], ["M9", 152.000, 198.000], ["M9", 152.000, 202.000], ["M9", 152.000, 206.000], ["M9", 148.000, 194.000], ["M9", 148.000, 198.000], ["M9", 148.000, 202.000], ["M9", 148.000, 206.000], ["M9", 144.000, 194.000], ["M9", 144.000, 198.000], ["M9", 144.000, 202.000], ["M9", 144.000, 206.000], ["M9", 206.000, 45.200], ["M9", 206.000, 49.200], ["M9", 206.000, 53.200], ["M9", 206.000, 57.200], ["M9", 202.000, 45.200], ["M9", 202.000, 49.200], ["M9", 202.000, 53.200], ["M9", 202.000, 57.200], ["M9", 198.000, 45.200], ["M9", 198.000, 49.200], ["M9", 198.000, 53.200], ["M9", 198.000, 57.200], ["M9", 194.000, 45.200], ["M9", 194.000, 49.200], ["M9", 194.000, 53.200], ["M9", 194.000, 57.200], ["M9", 206.000, 94.000], ["M9", 206.000, 98.000], ["M9", 206.000, 102.000], ["M9", 206.000, 106.000], ["M9", 202.000, 94.000], ["M9", 202.000, 98.000], ["M9", 202.000, 102.000], ["M9", 202.000, 106.000], ["M9", 198.000, 94.000], ["M9", 198.000, 98.000], ["M9", 198.000, 102.000], ["M9", 198.000, 106.000], ["M9", 194.000, 94.000], ["M9", 194.000, 98.000], ["M9", 194.000, 102.000], ["M9", 194.000, 106.000], ["M9", 206.000, 144.000], ["M9", 206.000, 148.000], ["M9", 206.000, 152.000], ["M9", 206.000, 156.000], ["M9", 202.000, 144.000], ["M9", 202.000, 148.000], ["M9", 202.000, 152.000], ["M9", 202.000, 156.000], ["M9", 198.000, 144.000], ["M9", 198.000, 148.000], ["M9", 198.000, 152.000], ["M9", 198.000, 156.000], ["M9", 194.000, 144.000], ["M9", 194.000, 148.000], ["M9", 194.000, 152.000], ["M9", 194.000, 156.000], ["M9", 206.000, 194.000], ["M9", 206.000, 198.000], ["M9", 206.000, 202.000], ["M9", 206.000, 206.000], ["M9", 202.000, 194.000], ["M9", 202.000, 198.000], ["M9", 202.000, 202.000], ["M9", 202.000, 206.000], ["M9", 198.000, 194.000], ["M9", 198.000, 198.000], ["M9", 198.000, 202.000], ["M9", 198.000, 206.000], ["M9", 194.000, 194.000], ["M9", 194.000, 198.000], ["M9", 194.000, 202.000], ["M9", 194.000, 206.000], ["M9", 256.000, 45.200], ["M9", 256.000, 49.200], ["M9", 256.000, 53.200], ["M9", 256.000, 57.200], ["M9", 252.000, 45.200], ["M9", 252.000, 49.200], ["M9", 252.000, 53.200], ["M9", 252.000, 57.200], ["M9", 248.000, 45.200], ["M9", 248.000, 49.200], ["M9", 248.000, 53.200], ["M9", 248.000, 57.200], ["M9", 244.000, 45.200], ["M9", 244.000, 49.200], ["M9", 244.000, 53.200], ["M9", 244.000, 57.200], ["M9", 256.000, 94.000], ["M9", 256.000, 98.000], ["M9", 256.000, 102.000], ["M9", 256.000, 106.000], ["M9", 252.000, 94.000], ["M9", 252.000, 98.000], ["M9", 252.000, 102.000], ["M9", 252.000, 106.000], ["M9", 248.000, 94.000], ["M9", 248.000, 98.000], ["M9", 248.000, 102.000], ["M9", 248.000, 106.000], ["M9", 244.000, 94.000], ["M9", 244.000, 98.000], ["M9", 244.000, 102.000], ["M9", 244.000, 106.000], ["M9", 256.000, 144.000], ["M9", 256.000, 148.000], ["M9", 256.000, 152.000], ["M9", 256.000, 156.000], ["M9", 252.000, 144.000], ["M9", 252.000, 148.000], ["M9", 252.000, 152.000], ["M9", 252.000, 156.000], ["M9", 248.000, 144.000], ["M9", 248.000, 148.000], ["M9", 248.000, 152.000], ["M9", 248.000, 156.000], ["M9", 244.000, 144.000], ["M9", 244.000, 148.000], ["M9", 244.000, 152.000], ["M9", 244.000, 156.000], ["M9", 256.000, 194.000], ["M9", 256.000, 198.000], ["M9", 256.000, 202.000], ["M9", 256.000, 206.000], ["M9", 252.000, 194.000], ["M9", 252.000, 198.000], ["M9", 252.000, 202.000], ["M9", 252.000, 206.000], ["M9", 248.000, 194.000], ["M9", 248.000, 198.000], ["M9", 248.000, 202.000], ["M9", 248.000, 206.000], ["M9", 244.000, 194.000], ["M9", 244.000, 198.000], ["M9", 244.000, 202.000], ["M9", 244.000, 206.000], ["M9", 306.000, 45.200], ["M9", 306.000, 49.200], ["M9", 306.000, 53.200], ["M9", 306.000, 57.200], ["M9", 302.000, 45.200], ["M9", 302.000, 49.200], ["M9", 302.000, 53.200], ["M9", 302.000, 57.200], ["M9", 298.000, 45.200], ["M9", 298.000, 49.200], ["M9", 298.000, 53.200], ["M9", 298.000, 57.200], ["M9", 294.000, 45.200], ["M9", 294.000, 49.200], ["M9", 294.000, 53.200], ["M9", 294.000, 57.200], ["M9", 306.000, 94.000], ["M9", 306.000, 98.000], ["M9", 306.000, 102.000], ["M9", 306.000, 106.000], ["M9", 302.000, 94.000], ["M9", 302.000, 98.000], ["M9", 302.000, 102.000], ["M9", 302.000, 106.000], ["M9", 298.000, 94.000], ["M9", 298.000, 98.000], ["M9", 298.000, 102.000], ["M9", 298.000, 106.000], ["M9", 294.000, 94.000], ["M9", 294.000, 98.000], ["M9", 294.000, 102.000], ["M9", 294.000, 106.000], ["M9", 306.000, 144.000], ["M9", 306.000, 148.000], ["M9", 306.000, 152.000], ["M9", 306.000, 156.000], ["M9", 302.000, 144.000], ["M9", 302.000, 148.000], ["M9", 302.000, 152.000], ["M9", 302.000, 156.000], ["M9", 298.000, 144.000], ["M9", 298.000, 148.000], ["M9", 298.000, 152.000], ["M9", 298.000, 156.000], ["M9", 294.000, 144.000], ["M9", 294.000, 148.000], ["M9", 294.000, 152.000], ["M9", 294.000, 156.000], ["M9", 306.000, 195.200], ["M9", 306.000, 199.200], ["M9", 306.000, 203.200], ["M9", 302.000, 195.200], ["M9", 302.000, 199.200], ["M9", 302.000, 203.200], ["M9", 298.000, 195.200], ["M9", 298.000, 199.200], ["M9", 298.000, 203.200], ["M9", 294.000, 195.200], ["M9", 294.000, 199.200], ["M9", 294.000, 203.200], ["M9", 356.000, 45.200], ["M9", 356.000, 49.200], ["M9", 356.000, 53.200], ["M9", 356.000, 57.200], ["M9", 352.000, 45.200], ["M9", 352.000, 49.200], ["M9", 352.000, 53.200], ["M9", 352.000, 57.200], ["M9", 348.000, 45.200], ["M9", 348.000, 49.200], ["M9", 348.000, 53.200], ["M9", 348.000, 57.200], ["M9", 344.000, 45.200], ["M9", 344.000, 49.200], ["M9", 344.000, 53.200], ["M9", 344.000, 57.200], ["M9", 356.000, 94.000], ["M9", 356.000, 98.000], ["M9", 356.000, 102.000], ["M9", 356.000, 106.000], ["M9", 352.000, 94.000], ["M9", 352.000, 98.000], ["M9", 352.000, 102.000], ["M9", 352.000, 106.000], ["M9", 348.000, 94.000], ["M9", 348.000, 98.000], ["M9", 348.000, 102.000], ["M9", 348.000, 106.000], ["M9", 344.000, 94.000], ["M9", 344.000, 98.000], ["M9", 344.000, 102.000], ["M9", 344.000, 106.000], ["M9", 356.000, 144.000], ["M9", 356.000, 148.000], ["M9", 356.000, 152.000], ["M9", 356.000, 156.000], ["M9", 352.000, 144.000], ["M9", 352.000, 148.000], ["M9", 352.000, 152.000], ["M9", 352.000, 156.000], ["M9", 348.000, 144.000], ["M9", 348.000, 148.000], ["M9", 348.000, 152.000], ["M9", 348.000, 156.000], ["M9", 344.000, 144.000], ["M9", 344.000, 148.000], ["M9", 344.000, 152.000], ["M9", 344.000, 156.000], ["M9", 356.000, 194.000], ["M9", 356.000, 198.000], ["M9", 356.000, 202.000], ["M9", 356.000, 206.000], ["M9", 352.000, 194.000], ["M9", 352.000, 198.000], ["M9", 352.000, 202.000], ["M9", 352.000, 206.000], ["M9", 348.000, 194.000], ["M9", 348.000, 198.000], ["M9", 348.000, 202.000], ["M9", 348.000, 206.000], ["M9", 344.000, 194.000], ["M9", 344.000, 198.000], ["M9", 344.000, 202.000], ["M9", 344.000, 206.000], ["M9", 406.000, 45.200], ["M9", 406.000, 49.200], ["M9", 406.000, 53.200], ["M9", 406.000, 57.200], ["M9", 402.000, 45.200], ["M9", 402.000, 49.200], ["M9", 402.000, 53.200], ["M9", 402.000, 57.200], ["M9", 398.000, 45.200], ["M9", 398.000, 49.200], ["M9", 398.000, 53.200], ["M9", 398.000, 57.200], ["M9", 394.000, 45.200], ["M9", 394.000, 49.200], ["M9", 394.000, 53.200], ["M9", 394.000, 57.200], ["M9", 406.000, 94.000], ["M9", 406.000, 98.000], ["M9", 406.000, 102.000], ["M9", 406.000, 106.000], ["M9", 402.000, 94.000], ["M9", 402.000, 98.000], ["M9", 402.000, 102.000], ["M9", 402.000, 106.000], ["M9", 398.000, 94.000], ["M9", 398.000, 98.000], ["M9", 398.000, 102.000], ["M9", 398.000, 106.000], ["M9", 394.000, 94.000], ["M9", 394.000, 98.000], ["M9", 394.000, 102.000], ["M9", 394.000, 106.000], ["M9", 406.000, 144.000], ["M9", 406.000, 148.000], ["M9", 406.000, 152.000], ["M9", 406.000, 156.000], ["M9", 402.000, 144.000], ["M9", 402.000, 148.000], ["M9", 402.000, 152.000], ["M9", 402.000, 156.000], ["M9", 398.000, 144.000], ["M9", 398.000, 148.000], ["M9", 398.000, 152.000], ["M9", 398.000, 156.000], ["M9", 394.000, 144.000], ["M9", 394.000, 148.000], ["M9", 394.000, 152.000], ["M9", 394.000, 156.000], ["M9", 406.000, 194.000], ["M9", 406.000, 198.000], ["M9", 406.000, 202.000], ["M9", 406.000, 206.000], ["M9", 402.000, 194.000], ["M9", 402.000, 198.000], ["M9", 402.000, 202.000], ["M9", 402.000, 206.000], ["M9", 398.000, 194.000], ["M9", 398.000, 198.000], ["M9", 398.000, 202.000], ["M9", 398.000, 206.000], ["M9", 394.000, 194.000], ["M9", 394.000, 198.000], ["M9", 394.000, 202.000], ["M9", 394.000, 206.000], ["M9", 456.000, 45.200], ["M9", 456.000, 49.200], ["M9", 456.000, 53.200], ["M9", 456.000, 57.200], ["M9", 452.000, 45.200], ["M9", 452.000, 49.200], ["M9", 452.000, 53.200], ["M9", 452.000, 57.200], ["M9", 448.000, 45.200], ["M9", 448.000, 49.200], ["M9", 448.000, 53.200], ["M9", 448.000, 57.200], ["M9", 444.000, 45.200], ["M9", 444.000, 49.200], ["M9", 444.000, 53.200], ["M9", 444.000, 57.200], ["M9", 456.000, 94.000], ["M9", 456.000, 98.000], ["M9", 456.000, 102.000], ["M9", 456.000, 106.000], ["M9", 452.000, 94.000], ["M9", 452.000, 98.000], ["M9", 452.000, 102.000], ["M9", 452.000, 106.000], ["M9", 448.000, 94.000], ["M9", 448.000, 98.000], ["M9", 448.000, 102.000], ["M9", 448.000, 106.000], ["M9", 444.000, 94.000], ["M9", 444.000, 98.000], ["M9", 444.000, 102.000], ["M9", 444.000, 106.000], ["M9", 456.000, 144.000], ["M9", 456.000, 148.000], ["M9", 456.000, 152.000], ["M9", 456.000, 156.000], ["M9", 452.000, 144.000], ["M9", 452.000, 148.000], ["M9", 452.000, 152.000], ["M9", 452.000, 156.000], ["M9", 448.000, 144.000], ["M9", 448.000, 148.000], ["M9", 448.000, 152.000], ["M9", 448.000, 156.000], ["M9", 444.000, 144.000], ["M9", 444.000, 148.000], ["M9", 444.000, 152.000], ["M9", 444.000, 156.000], ["M9", 456.000, 194.000], ["M9", 456.000, 198.000], ["M9", 456.000, 202.000], ["M9", 456.000, 206.000], ["M9", 452.000, 194.000], ["M9", 452.000, 198.000], ["M9", 452.000, 202.000], ["M9", 452.000, 206.000], ["M9", 448.000, 194.000], ["M9", 448.000, 198.000], ["M9", 448.000, 202.000], ["M9", 448.000, 206.000], ["M9", 444.000, 194.000], ["M9", 444.000, 198.000], ["M9", 444.000, 202.000], ["M9", 444.000, 206.000], ["M9", 506.000, 45.200], ["M9", 506.000, 49.200], ["M9", 506.000, 53.200], ["M9", 506.000, 57.200], ["M9", 502.000, 45.200], ["M9", 502.000, 49.200], ["M9", 502.000, 53.200], ["M9", 502.000, 57.200], ["M9", 498.000, 45.200], ["M9", 498.000, 49.200], ["M9", 498.000, 53.200], ["M9", 498.000, 57.200], ["M9", 494.000, 45.200], ["M9", 494.000, 49.200], ["M9", 494.000, 53.200], ["M9", 494.000, 57.200], ["M9", 506.000, 94.000], ["M9", 506.000, 98.000], ["M9", 506.000, 102.000], ["M9", 506.000, 106.000], ["M9", 502.000, 94.000], ["M9", 502.000, 98.000], ["M9", 502.000, 102.000], ["M9", 502.000, 106.000], ["M9", 498.000, 94.000], ["M9", 498.000, 98.000], ["M9", 498.000, 102.000], ["M9", 498.000, 106.000], ["M9", 494.000, 94.000], ["M9", 494.000, 98.000], ["M9", 494.000, 102.000], ["M9", 494.000, 106.000], ["M9", 506.000, 144.000], ["M9", 506.000, 148.000], ["M9", 506.000, 152.000], ["M9", 506.000, 156.000], ["M9", 502.000, 144.000], ["M9", 502.000, 148.000], ["M9", 502.000, 152.000], ["M9", 502.000, 156.000], ["M9", 498.000, 144.000], ["M9", 498.000, 148.000], ["M9", 498.000, 152.000], ["M9", 498.000, 156.000], ["M9", 494.000, 144.000], ["M9", 494.000, 148.000], ["M9", 494.000, 152.000], ["M9", 494.000, 156.000], ["M9", 506.000, 194.000], ["M9", 506.000, 198.000], ["M9", 506.000, 202.000], ["M9", 506.000, 206.000], ["M9", 502.000, 194.000], ["M9", 502.000, 198.000], ["M9", 502.000, 202.000], ["M9", 502.000, 206.000], ["M9", 498.000, 194.000], ["M9", 498.000, 198.000], ["M9", 498.000, 202.000], ["M9", 498.000, 206.000], ["M9", 494.000, 194.000], ["M9", 494.000, 198.000], ["M9", 494.000, 202.000], ["M9", 494.000, 206.000]]
sources.VDD_SNS = [["M9", 306.000, 169.000], ["M9", 306.000, 173.000], ["M9", 306.000, 177.000], ["M9", 306.000, 181.000], ["M9", 302.000, 169.000], ["M9", 302.000, 173.000], ["M9", 302.000, 177.000], ["M9", 302.000, 181.000], ["M9", 298.000, 169.000], ["M9", 298.000, 173.000], ["M9", 298.000, 177.000], ["M9", 298.000, 181.000], ["M9", 294.000, 169.000], ["M9", 294.000, 173.000], ["M9", 294.000, 177.000], ["M9", 294.000, 181.000]]
sources.VSS_SNS = [["M9", 306.000, 219.000], ["M9", 306.000, 223.000], ["M9", 306.000, 227.000], ["M9", 306.000, 231.000], ["M9", 302.000, 219.000], ["M9", 302.000, 223.000], ["M9", 302.000, 227.000], ["M9", 302.000, 231.000], ["M9", 298.000, 219.000], ["M9", 298.000, 223.000], ["M9", 298.000, 227.000], ["M9", 298.000, 231.000], ["M9", 294.000, 219.000], ["M9", 294.000, 223.000], ["M9", 294.000, 227.000], ["M9", 294.000, 231.000]]
