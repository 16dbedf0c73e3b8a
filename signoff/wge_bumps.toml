# Feed points on the M9 straps under each bump pad, written by
# flow/wge/bumps.tcl (make top-bumps) from the floorplan's grid
[power]
sources.VDD = [["M9", 31.120, 169.000], ["M9", 31.120, 173.000], ["M9", 31.120, 177.000], ["M9", 31.120, 181.000], ["M9", 27.040, 169.000], ["M9", 27.040, 173.000], ["M9", 27.040, 177.000], ["M9", 27.040, 181.000], ["M9", 22.960, 169.000], ["M9", 22.960, 173.000], ["M9", 22.960, 177.000], ["M9", 22.960, 181.000], ["M9", 18.880, 169.000], ["M9", 18.880, 173.000], ["M9", 18.880, 177.000], ["M9", 18.880, 181.000], ["M9", 31.120, 219.000], ["M9", 31.120, 223.000], ["M9", 31.120, 227.000], ["M9", 31.120, 231.000], ["M9", 27.040, 219.000], ["M9", 27.040, 223.000], ["M9", 27.040, 227.000], ["M9", 27.040, 231.000], ["M9", 22.960, 219.000], ["M9", 22.960, 223.000], ["M9", 22.960, 227.000], ["M9", 22.960, 231.000], ["M9", 18.880, 219.000], ["M9", 18.880, 223.000], ["M9", 18.880, 227.000], ["M9", 18.880, 231.000], ["M9", 81.120, 169.000], ["M9", 81.120, 173.000], ["M9", 81.120, 177.000], ["M9", 81.120, 181.000], ["M9", 77.040, 169.000], ["M9", 77.040, 173.000], ["M9", 77.040, 177.000], ["M9", 77.040, 181.000], ["M9", 72.960, 169.000], ["M9", 72.960, 173.000], ["M9", 72.960, 177.000], ["M9", 72.960, 181.000], ["M9", 68.880, 169.000], ["M9", 68.880, 173.000], ["M9", 68.880, 177.000], ["M9", 68.880, 181.000], ["M9", 81.120, 219.000], ["M9", 81.120, 223.000], ["M9", 81.120, 227.000], ["M9", 81.120, 231.000], ["M9", 77.040, 219.000], ["M9", 77.040, 223.000], ["M9", 77.040, 227.000], ["M9", 77.040, 231.000], ["M9", 72.960, 219.000], ["M9", 72.960, 223.000], ["M9", 72.960, 227.000], ["M9", 72.960, 231.000], ["M9", 68.880, 219.000], ["M9", 68.880, 223.000], ["M9", 68.880, 227.000], ["M9", 68.880, 231.000], ["M9", 131.120, 169.000], ["M9", 131.120, 173.000], ["M9", 131.120, 177.000], ["M9", 131.120, 181.000], ["M9", 127.040, 169.000], ["M9", 127.040, 173.000], ["M9", 127.040, 177.000], ["M9", 127.040, 181.000], ["M9", 122.960, 169.000], ["M9", 122.960, 173.000], ["M9", 122.960, 177.000], ["M9", 122.960, 181.000], ["M9", 118.880, 169.000], ["M9", 118.880, 173.000], ["M9", 118.880, 177.000], ["M9", 118.880, 181.000], ["M9", 131.120, 219.000], ["M9", 131.120, 223.000], ["M9", 131.120, 227.000], ["M9", 131.120, 231.000], ["M9", 127.040, 219.000], ["M9", 127.040, 223.000], ["M9", 127.040, 227.000], ["M9", 127.040, 231.000], ["M9", 122.960, 219.000], ["M9", 122.960, 223.000], ["M9", 122.960, 227.000], ["M9", 122.960, 231.000], ["M9", 118.880, 219.000], ["M9", 118.880, 223.000], ["M9", 118.880, 227.000], ["M9", 118.880, 231.000], ["M9", 181.120, 169.000], ["M9", 181.120, 173.000], ["M9", 181.120, 177.000], ["M9", 181.120, 181.000], ["M9", 177.040, 169.000], ["M9", 177.040, 173.000], ["M9", 177.040, 177.000], ["M9", 177.040, 181.000], ["M9", 172.960, 169.000], ["M9", 172.960, 173.000], ["M9", 172.960, 177.000], ["M9", 172.960, 181.000], ["M9", 168.880, 169.000], ["M9", 168.880, 173.000], ["M9", 168.880, 177.000], ["M9", 168.880, 181.000], ["M9", 181.120, 219.000], ["M9", 181.120, 223.000], ["M9", 181.120, 227.000], ["M9", 181.120, 231.000], ["M9", 177.040, 219.000], ["M9", 177.040, 223.000], ["M9", 177.040, 227.000], ["M9", 177.040, 231.000], ["M9", 172.960, 219.000], ["M9", 172.960, 223.000], ["M9", 172.960, 227.000], ["M9", 172.960, 231.000], ["M9", 168.880, 219.000], ["M9", 168.880, 223.000], ["M9", 168.880, 227.000], ["M9", 168.880, 231.000], ["M9", 231.120, 19.000], ["M9", 231.120, 23.000], ["M9", 231.120, 27.000], ["M9", 231.120, 31.000], ["M9", 227.040, 19.000], ["M9", 227.040, 23.000], ["M9", 227.040, 27.000], ["M9", 227.040, 31.000], ["M9", 222.960, 19.000], ["M9", 222.960, 23.000], ["M9", 222.960, 27.000], ["M9", 222.960, 31.000], ["M9", 218.880, 19.000], ["M9", 218.880, 23.000], ["M9", 218.880, 27.000], ["M9", 218.880, 31.000], ["M9", 231.120, 69.000], ["M9", 231.120, 73.000], ["M9", 231.120, 77.000], ["M9", 231.120, 81.000], ["M9", 227.040, 69.000], ["M9", 227.040, 73.000], ["M9", 227.040, 77.000], ["M9", 227.040, 81.000], ["M9", 222.960, 69.000], ["M9", 222.960, 73.000], ["M9", 222.960, 77.000], ["M9", 222.960, 81.000], ["M9", 218.880, 69.000], ["M9", 218.880, 73.000], ["M9", 218.880, 77.000], ["M9", 218.880, 81.000], ["M9", 231.120, 119.000], ["M9", 231.120, 123.000], ["M9", 231.120, 127.000], ["M9", 231.120, 131.000], ["M9", 227.040, 119.000], ["M9", 227.040, 123.000], ["M9", 227.040, 127.000], ["M9", 227.040, 131.000], ["M9", 222.960, 119.000], ["M9", 222.960, 123.000], ["M9", 222.960, 127.000], ["M9", 222.960, 131.000], ["M9", 218.880, 119.000], ["M9", 218.880, 123.000], ["M9", 218.880, 127.000], ["M9", 218.880, 131.000], ["M9", 231.120, 169.000], ["M9", 231.120, 173.000], ["M9", 231.120, 177.000], ["M9", 231.120, 181.000], ["M9", 227.040, 169.000], ["M9", 227.040, 173.000], ["M9", 227.040, 177.000], ["M9", 227.040, 181.000], ["M9", 222.960, 169.000], ["M9", 222.960, 173.000], ["M9", 222.960, 177.000], ["M9", 222.960, 181.000], ["M9", 218.880, 169.000], ["M9", 218.880, 173.000], ["M9", 218.880, 177.000], ["M9", 218.880, 181.000], ["M9", 231.120, 219.000], ["M9", 231.120, 223.000], ["M9", 231.120, 227.000], ["M9", 231.120, 231.000], ["M9", 227.040, 219.000], ["M9", 227.040, 223.000], ["M9", 227.040, 227.000], ["M9", 227.040, 231.000], ["M9", 222.960, 219.000], ["M9", 222.960, 223.000], ["M9", 222.960, 227.000], ["M9", 222.960, 231.000], ["M9", 218.880, 219.000], ["M9", 218.880, 223.000], ["M9", 218.880, 227.000], ["M9", 218.880, 231.000], ["M9", 281.120, 19.000], ["M9", 281.120, 23.000], ["M9", 281.120, 27.000], ["M9", 281.120, 31.000], ["M9", 277.040, 19.000], ["M9", 277.040, 23.000], ["M9", 277.040, 27.000], ["M9", 277.040, 31.000], ["M9", 272.960, 19.000], ["M9", 272.960, 23.000], ["M9", 272.960, 27.000], ["M9", 272.960, 31.000], ["M9", 268.880, 19.000], ["M9", 268.880, 23.000], ["M9", 268.880, 27.000], ["M9", 268.880, 31.000], ["M9", 281.120, 69.000], ["M9", 281.120, 73.000], ["M9", 281.120, 77.000], ["M9", 281.120, 81.000], ["M9", 277.040, 69.000], ["M9", 277.040, 73.000], ["M9", 277.040, 77.000], ["M9", 277.040, 81.000], ["M9", 272.960, 69.000], ["M9", 272.960, 73.000], ["M9", 272.960, 77.000], ["M9", 272.960, 81.000], ["M9", 268.880, 69.000], ["M9", 268.880, 73.000], ["M9", 268.880, 77.000], ["M9", 268.880, 81.000], ["M9", 281.120, 119.000], ["M9", 281.120, 123.000], ["M9", 281.120, 127.000], ["M9", 281.120, 131.000], ["M9", 277.040, 119.000], ["M9", 277.040, 123.000], ["M9", 277.040, 127.000], ["M9", 277.040, 131.000], ["M9", 272.960, 119.000], ["M9", 272.960, 123.000], ["M9", 272.960, 127.000], ["M9", 272.960, 131.000], ["M9", 268.880, 119.000], ["M9", 268.880, 123.000], ["M9", 268.880, 127.000], ["M9", 268.880, 131.000], ["M9", 281.120, 169.000], ["M9", 281.120, 173.000], ["M9", 281.120, 177.000], ["M9", 281.120, 181.000], ["M9", 277.040, 169.000], ["M9", 277.040, 173.000], ["M9", 277.040, 177.000], ["M9", 277.040, 181.000], ["M9", 272.960, 169.000], ["M9", 272.960, 173.000], ["M9", 272.960, 177.000], ["M9", 272.960, 181.000], ["M9", 268.880, 169.000], ["M9", 268.880, 173.000], ["M9", 268.880, 177.000], ["M9", 268.880, 181.000], ["M9", 281.120, 219.000], ["M9", 281.120, 223.000], ["M9", 281.120, 227.000], ["M9", 281.120, 231.000], ["M9", 277.040, 219.000], ["M9", 277.040, 223.000], ["M9", 277.040, 227.000], ["M9", 277.040, 231.000], ["M9", 272.960, 219.000], ["M9", 272.960, 223.000], ["M9", 272.960, 227.000], ["M9", 272.960, 231.000], ["M9", 268.880, 219.000], ["M9", 268.880, 223.000], ["M9", 268.880, 227.000], ["M9", 268.880, 231.000], ["M9", 331.120, 19.000], ["M9", 331.120, 23.000], ["M9", 331.120, 27.000], ["M9", 331.120, 31.000], ["M9", 327.040, 19.000], ["M9", 327.040, 23.000], ["M9", 327.040, 27.000], ["M9", 327.040, 31.000], ["M9", 322.960, 19.000], ["M9", 322.960, 23.000], ["M9", 322.960, 27.000], ["M9", 322.960, 31.000], ["M9", 318.880, 19.000], ["M9", 318.880, 23.000], ["M9", 318.880, 27.000], ["M9", 318.880, 31.000], ["M9", 331.120, 69.000], ["M9", 331.120, 73.000], ["M9", 331.120, 77.000], ["M9", 331.120, 81.000], ["M9", 327.040, 69.000], ["M9", 327.040, 73.000], ["M9", 327.040, 77.000], ["M9", 327.040, 81.000], ["M9", 322.960, 69.000], ["M9", 322.960, 73.000], ["M9", 322.960, 77.000], ["M9", 322.960, 81.000], ["M9", 318.880, 69.000], ["M9", 318.880, 73.000], ["M9", 318.880, 77.000], ["M9", 318.880, 81.000], ["M9", 331.120, 119.000], ["M9", 331.120, 123.000], ["M9", 331.120, 127.000], ["M9", 331.120, 131.000], ["M9", 327.040, 119.000], ["M9", 327.040, 123.000], ["M9", 327.040, 127.000], ["M9", 327.040, 131.000], ["M9", 322.960, 119.000], ["M9", 322.960, 123.000], ["M9", 322.960, 127.000], ["M9", 322.960, 131.000], ["M9", 318.880, 119.000], ["M9", 318.880, 123.000], ["M9", 318.880, 127.000], ["M9", 318.880, 131.000], ["M9", 331.120, 169.000], ["M9", 331.120, 173.000], ["M9", 331.120, 177.000], ["M9", 331.120, 181.000], ["M9", 327.040, 169.000], ["M9", 327.040, 173.000], ["M9", 327.040, 177.000], ["M9", 327.040, 181.000], ["M9", 322.960, 169.000], ["M9", 322.960, 173.000], ["M9", 322.960, 177.000], ["M9", 322.960, 181.000], ["M9", 318.880, 169.000], ["M9", 318.880, 173.000], ["M9", 318.880, 177.000], ["M9", 318.880, 181.000], ["M9", 331.120, 219.000], ["M9", 331.120, 223.000], ["M9", 331.120, 227.000], ["M9", 331.120, 231.000], ["M9", 327.040, 219.000], ["M9", 327.040, 223.000], ["M9", 327.040, 227.000], ["M9", 327.040, 231.000], ["M9", 322.960, 219.000], ["M9", 322.960, 223.000], ["M9", 322.960, 227.000], ["M9", 322.960, 231.000], ["M9", 318.880, 219.000], ["M9", 318.880, 223.000], ["M9", 318.880, 227.000], ["M9", 318.880, 231.000], ["M9", 381.120, 19.000], ["M9", 381.120, 23.000], ["M9", 381.120, 27.000], ["M9", 381.120, 31.000], ["M9", 377.040, 19.000], ["M9", 377.040, 23.000], ["M9", 377.040, 27.000], ["M9", 377.040, 31.000], ["M9", 372.960, 19.000], ["M9", 372.960, 23.000], ["M9", 372.960, 27.000], ["M9", 372.960, 31.000], ["M9", 368.880, 19.000], ["M9", 368.880, 23.000], ["M9", 368.880, 27.000], ["M9", 368.880, 31.000], ["M9", 381.120, 69.000], ["M9", 381.120, 73.000], ["M9", 381.120, 77.000], ["M9", 381.120, 81.000], ["M9", 377.040, 69.000], ["M9", 377.040, 73.000], ["M9", 377.040, 77.000], ["M9", 377.040, 81.000], ["M9", 372.960, 69.000], ["M9", 372.960, 73.000], ["M9", 372.960, 77.000], ["M9", 372.960, 81.000], ["M9", 368.880, 69.000], ["M9", 368.880, 73.000], ["M9", 368.880, 77.000], ["M9", 368.880, 81.000], ["M9", 381.120, 119.000], ["M9", 381.120, 123.000], ["M9", 381.120, 127.000], ["M9", 381.120, 131.000], ["M9", 377.040, 119.000], ["M9", 377.040, 123.000], ["M9", 377.040, 127.000], ["M9", 377.040, 131.000], ["M9", 372.960, 119.000], ["M9", 372.960, 123.000], ["M9", 372.960, 127.000], ["M9", 372.960, 131.000], ["M9", 368.880, 119.000], ["M9", 368.880, 123.000], ["M9", 368.880, 127.000], ["M9", 368.880, 131.000], ["M9", 381.120, 169.000], ["M9", 381.120, 173.000], ["M9", 381.120, 177.000], ["M9", 381.120, 181.000], ["M9", 377.040, 169.000], ["M9", 377.040, 173.000], ["M9", 377.040, 177.000], ["M9", 377.040, 181.000], ["M9", 372.960, 169.000], ["M9", 372.960, 173.000], ["M9", 372.960, 177.000], ["M9", 372.960, 181.000], ["M9", 368.880, 169.000], ["M9", 368.880, 173.000], ["M9", 368.880, 177.000], ["M9", 368.880, 181.000], ["M9", 381.120, 219.000], ["M9", 381.120, 223.000], ["M9", 381.120, 227.000], ["M9", 381.120, 231.000], ["M9", 377.040, 219.000], ["M9", 377.040, 223.000], ["M9", 377.040, 227.000], ["M9", 377.040, 231.000], ["M9", 372.960, 219.000], ["M9", 372.960, 223.000], ["M9", 372.960, 227.000], ["M9", 372.960, 231.000], ["M9", 368.880, 219.000], ["M9", 368.880, 223.000], ["M9", 368.880, 227.000], ["M9", 368.880, 231.000], ["M9", 431.120, 19.000], ["M9", 431.120, 23.000], ["M9", 431.120, 27.000], ["M9", 431.120, 31.000], ["M9", 427.040, 19.000], ["M9", 427.040, 23.000], ["M9", 427.040, 27.000], ["M9", 427.040, 31.000], ["M9", 422.960, 19.000], ["M9", 422.960, 23.000], ["M9", 422.960, 27.000], ["M9", 422.960, 31.000], ["M9", 418.880, 19.000], ["M9", 418.880, 23.000], ["M9", 418.880, 27.000], ["M9", 418.880, 31.000], ["M9", 431.120, 69.000], ["M9", 431.120, 73.000], ["M9", 431.120, 77.000], ["M9", 431.120, 81.000], ["M9", 427.040, 69.000], ["M9", 427.040, 73.000], ["M9", 427.040, 77.000], ["M9", 427.040, 81.000], ["M9", 422.960, 69.000], ["M9", 422.960, 73.000], ["M9", 422.960, 77.000], ["M9", 422.960, 81.000], ["M9", 418.880, 69.000], ["M9", 418.880, 73.000], ["M9", 418.880, 77.000], ["M9", 418.880, 81.000], ["M9", 431.120, 119.000], ["M9", 431.120, 123.000], ["M9", 431.120, 127.000], ["M9", 431.120, 131.000], ["M9", 427.040, 119.000], ["M9", 427.040, 123.000], ["M9", 427.040, 127.000], ["M9", 427.040, 131.000], ["M9", 422.960, 119.000], ["M9", 422.960, 123.000], ["M9", 422.960, 127.000], ["M9", 422.960, 131.000], ["M9", 418.880, 119.000], ["M9", 418.880, 123.000], ["M9", 418.880, 127.000], ["M9", 418.880, 131.000], ["M9", 431.120, 169.000], ["M9", 431.120, 173.000], ["M9", 431.120, 177.000], ["M9", 431.120, 181.000], ["M9", 427.040, 169.000], ["M9", 427.040, 173.000], ["M9", 427.040, 177.000], ["M9", 427.040, 181.000], ["M9", 422.960, 169.000], ["M9", 422.960, 173.000], ["M9", 422.960, 177.000], ["M9", 422.960, 181.000], ["M9", 418.880, 169.000], ["M9", 418.880, 173.000], ["M9", 418.880, 177.000], ["M9", 418.880, 181.000], ["M9", 431.120, 219.000], ["M9", 431.120, 223.000], ["M9", 431.120, 227.000], ["M9", 431.120, 231.000], ["M9", 427.040, 219.000], ["M9", 427.040, 223.000], ["M9", 427.040, 227.000], ["M9", 427.040, 231.000], ["M9", 422.960, 219.000], ["M9", 422.960, 223.000], ["M9", 422.960, 227.000], ["M9", 422.960, 231.000], ["M9", 418.880, 219.000], ["M9", 418.880, 223.000], ["M9", 418.880, 227.000], ["M9", 418.880, 231.000], ["M9", 481.120, 19.000], ["M9", 481.120, 23.000], ["M9", 481.120, 27.000], ["M9", 481.120, 31.000], ["M9", 477.040, 19.000], ["M9", 477.040, 23.000], ["M9", 477.040, 27.000], ["M9", 477.040, 31.000], ["M9", 472.960, 19.000], ["M9", 472.960, 23.000], ["M9", 472.960, 27.000], ["M9", 472.960, 31.000], ["M9", 468.880, 19.000], ["M9", 468.880, 23.000], ["M9", 468.880, 27.000], ["M9", 468.880, 31.000], ["M9", 481.120, 69.000], ["M9", 481.120, 73.000], ["M9", 481.120, 77.000], ["M9", 481.120, 81.000], ["M9", 477.040, 69.000], ["M9", 477.040, 73.000], ["M9", 477.040, 77.000], ["M9", 477.040, 81.000], ["M9", 472.960, 69.000], ["M9", 472.960, 73.000], ["M9", 472.960, 77.000], ["M9", 472.960, 81.000], ["M9", 468.880, 69.000], ["M9", 468.880, 73.000], ["M9", 468.880, 77.000], ["M9", 468.880, 81.000], ["M9", 481.120, 119.000], ["M9", 481.120, 123.000], ["M9", 481.120, 127.000], ["M9", 481.120, 131.000], ["M9", 477.040, 119.000], ["M9", 477.040, 123.000], ["M9", 477.040, 127.000], ["M9", 477.040, 131.000], ["M9", 472.960, 119.000], ["M9", 472.960, 123.000], ["M9", 472.960, 127.000], ["M9", 472.960, 131.000], ["M9", 468.880, 119.000], ["M9", 468.880, 123.000], ["M9", 468.880, 127.000], ["M9", 468.880, 131.000], ["M9", 481.120, 169.000], ["M9", 481.120, 173.000], ["M9", 481.120, 177.000], ["M9", 481.120, 181.000], ["M9", 477.040, 169.000], ["M9", 477.040, 173.000], ["M9", 477.040, 177.000], ["M9", 477.040, 181.000], ["M9", 472.960, 169.000], ["M9", 472.960, 173.000], ["M9", 472.960, 177.000], ["M9", 472.960, 181.000], ["M9", 468.880, 169.000], ["M9", 468.880, 173.000], ["M9", 468.880, 177.000], ["M9", 468.880, 181.000], ["M9", 481.120, 219.000], ["M9", 481.120, 223.000], ["M9", 481.120, 227.000], ["M9", 481.120, 231.000], ["M9", 477.040, 219.000], ["M9", 477.040, 223.000], ["M9", 477.040, 227.000], ["M9", 477.040, 231.000], ["M9", 472.960, 219.000], ["M9", 472.960, 223.000], ["M9", 472.960, 227.000], ["M9", 472.960, 231.000], ["M9", 468.880, 219.000], ["M9", 468.880, 223.000], ["M9", 468.880, 227.000], ["M9", 468.880, 231.000]]
sources.VSS = [["M9", 56.120, 144.000], ["M9", 56.120, 148.000], ["M9", 56.120, 152.000], ["M9", 56.120, 156.000], ["M9", 52.040, 144.000], ["M9", 52.040, 148.000], ["M9", 52.040, 152.000], ["M9", 52.040, 156.000], ["M9", 47.960, 144.000], ["M9", 47.960, 148.000], ["M9", 47.960, 152.000], ["M9", 47.960, 156.000], ["M9", 43.880, 144.000], ["M9", 43.880, 148.000], ["M9", 43.880, 152.000], ["M9", 43.880, 156.000], ["M9", 56.120, 194.000], ["M9", 56.120, 198.000], ["M9", 56.120, 202.000], ["M9", 56.120, 206.000], ["M9", 52.040, 194.000], ["M9", 52.040, 198.000], ["M9", 52.040, 202.000], ["M9", 52.040, 206.000], ["M9", 47.960, 194.000], ["M9", 47.960, 198.000], ["M9", 47.960, 202.000], ["M9", 47.960, 206.000], ["M9", 43.880, 194.000], ["M9", 43.880, 198.000], ["M9", 43.880, 202.000], ["M9", 43.880, 206.000], ["M9", 106.120, 144.000], ["M9", 106.120, 148.000], ["M9", 106.120, 152.000], ["M9", 106.120, 156.000], ["M9", 102.040, 144.000], ["M9", 102.040, 148.000], ["M9", 102.040, 152.000], ["M9", 102.040, 156.000], ["M9", 97.960, 144.000], ["M9", 97.960, 148.000], ["M9", 97.960, 152.000], ["M9", 97.960, 156.000], ["M9", 93.880, 144.000], ["M9", 93.880, 148.000], ["M9", 93.880, 152.000], ["M9", 93.880, 156.000], ["M9", 106.120, 194.000], ["M9", 106.120, 198.000], ["M9", 106.120, 202.000], ["M9", 106.120, 206.000], ["M9", 102.040, 194.000], ["M9", 102.040, 198.000], ["M9", 102.040, 202.000], ["M9", 102.040, 206.000], ["M9", 97.960, 194.000], ["M9", 97.960, 198.000], ["M9", 97.960, 202.000], ["M9", 97.960, 206.000], ["M9", 93.880, 194.000], ["M9", 93.880, 198.000], ["M9", 93.880, 202.000], ["M9", 93.880, 206.000], ["M9", 156.120, 144.000], ["M9", 156.120, 148.000], ["M9", 156.120, 152.000], ["M9", 156.120, 156.000], ["M9", 152.040, 144.000], ["M9", 152.040, 148.000], ["M9", 152.040, 152.000], ["M9", 152.040, 156.000], ["M9", 147.960, 144.000], ["M9", 147.960, 148.000], ["M9", 147.960, 152.000], ["M9", 147.960, 156.000], ["M9", 143.880, 144.000], ["M9", 143.880, 148.000], ["M9", 143.880, 152.000], ["M9", 143.880, 156.000], ["M9", 156.120, 194.000], ["M9", 156.120, 198.000], ["M9", 156.120, 202.000], ["M9", 156.120, 206.000], ["M9", 152.040, 194.000], ["M9", 152.040, 198.000], ["M9", 152.040, 202.000], ["M9", 152.040, 206.000], ["M9", 147.960, 194.000], ["M9", 147.960, 198.000], ["M9", 147.960, 202.000], ["M9", 147.960, 206.000], ["M9", 143.880, 194.000], ["M9", 143.880, 198.000], ["M9", 143.880, 202.000], ["M9", 143.880, 206.000], ["M9", 206.120, 44.000], ["M9", 206.120, 48.000], ["M9", 206.120, 52.000], ["M9", 206.120, 56.000], ["M9", 202.040, 44.000], ["M9", 202.040, 48.000], ["M9", 202.040, 52.000], ["M9", 202.040, 56.000], ["M9", 197.960, 44.000], ["M9", 197.960, 48.000], ["M9", 197.960, 52.000], ["M9", 197.960, 56.000], ["M9", 193.880, 44.000], ["M9", 193.880, 48.000], ["M9", 193.880, 52.000], ["M9", 193.880, 56.000], ["M9", 206.120, 94.000], ["M9", 206.120, 98.000], ["M9", 206.120, 102.000], ["M9", 206.120, 106.000], ["M9", 202.040, 94.000], ["M9", 202.040, 98.000], ["M9", 202.040, 102.000], ["M9", 202.040, 106.000], ["M9", 197.960, 94.000], ["M9", 197.960, 98.000], ["M9", 197.960, 102.000], ["M9", 197.960, 106.000], ["M9", 193.880, 94.000], ["M9", 193.880, 98.000], ["M9", 193.880, 102.000], ["M9", 193.880, 106.000], ["M9", 206.120, 144.000], ["M9", 206.120, 148.000], ["M9", 206.120, 152.000], ["M9", 206.120, 156.000], ["M9", 202.040, 144.000], ["M9", 202.040, 148.000], ["M9", 202.040, 152.000], ["M9", 202.040, 156.000], ["M9", 197.960, 144.000], ["M9", 197.960, 148.000], ["M9", 197.960, 152.000], ["M9", 197.960, 156.000], ["M9", 193.880, 144.000], ["M9", 193.880, 148.000], ["M9", 193.880, 152.000], ["M9", 193.880, 156.000], ["M9", 206.120, 194.000], ["M9", 206.120, 198.000], ["M9", 206.120, 202.000], ["M9", 206.120, 206.000], ["M9", 202.040, 194.000], ["M9", 202.040, 198.000], ["M9", 202.040, 202.000], ["M9", 202.040, 206.000], ["M9", 197.960, 194.000], ["M9", 197.960, 198.000], ["M9", 197.960, 202.000], ["M9", 197.960, 206.000], ["M9", 193.880, 194.000], ["M9", 193.880, 198.000], ["M9", 193.880, 202.000], ["M9", 193.880, 206.000], ["M9", 256.120, 44.000], ["M9", 256.120, 48.000], ["M9", 256.120, 52.000], ["M9", 256.120, 56.000], ["M9", 252.040, 44.000], ["M9", 252.040, 48.000], ["M9", 252.040, 52.000], ["M9", 252.040, 56.000], ["M9", 247.960, 44.000], ["M9", 247.960, 48.000], ["M9", 247.960, 52.000], ["M9", 247.960, 56.000], ["M9", 243.880, 44.000], ["M9", 243.880, 48.000], ["M9", 243.880, 52.000], ["M9", 243.880, 56.000], ["M9", 256.120, 94.000], ["M9", 256.120, 98.000], ["M9", 256.120, 102.000], ["M9", 256.120, 106.000], ["M9", 252.040, 94.000], ["M9", 252.040, 98.000], ["M9", 252.040, 102.000], ["M9", 252.040, 106.000], ["M9", 247.960, 94.000], ["M9", 247.960, 98.000], ["M9", 247.960, 102.000], ["M9", 247.960, 106.000], ["M9", 243.880, 94.000], ["M9", 243.880, 98.000], ["M9", 243.880, 102.000], ["M9", 243.880, 106.000], ["M9", 256.120, 144.000], ["M9", 256.120, 148.000], ["M9", 256.120, 152.000], ["M9", 256.120, 156.000], ["M9", 252.040, 144.000], ["M9", 252.040, 148.000], ["M9", 252.040, 152.000], ["M9", 252.040, 156.000], ["M9", 247.960, 144.000], ["M9", 247.960, 148.000], ["M9", 247.960, 152.000], ["M9", 247.960, 156.000], ["M9", 243.880, 144.000], ["M9", 243.880, 148.000], ["M9", 243.880, 152.000], ["M9", 243.880, 156.000], ["M9", 256.120, 194.000], ["M9", 256.120, 198.000], ["M9", 256.120, 202.000], ["M9", 256.120, 206.000], ["M9", 252.040, 194.000], ["M9", 252.040, 198.000], ["M9", 252.040, 202.000], ["M9", 252.040, 206.000], ["M9", 247.960, 194.000], ["M9", 247.960, 198.000], ["M9", 247.960, 202.000], ["M9", 247.960, 206.000], ["M9", 243.880, 194.000], ["M9", 243.880, 198.000], ["M9", 243.880, 202.000], ["M9", 243.880, 206.000], ["M9", 306.120, 44.000], ["M9", 306.120, 48.000], ["M9", 306.120, 52.000], ["M9", 306.120, 56.000], ["M9", 302.040, 44.000], ["M9", 302.040, 48.000], ["M9", 302.040, 52.000], ["M9", 302.040, 56.000], ["M9", 297.960, 44.000], ["M9", 297.960, 48.000], ["M9", 297.960, 52.000], ["M9", 297.960, 56.000], ["M9", 293.880, 44.000], ["M9", 293.880, 48.000], ["M9", 293.880, 52.000], ["M9", 293.880, 56.000], ["M9", 306.120, 94.000], ["M9", 306.120, 98.000], ["M9", 306.120, 102.000], ["M9", 306.120, 106.000], ["M9", 302.040, 94.000], ["M9", 302.040, 98.000], ["M9", 302.040, 102.000], ["M9", 302.040, 106.000], ["M9", 297.960, 94.000], ["M9", 297.960, 98.000], ["M9", 297.960, 102.000], ["M9", 297.960, 106.000], ["M9", 293.880, 94.000], ["M9", 293.880, 98.000], ["M9", 293.880, 102.000], ["M9", 293.880, 106.000], ["M9", 306.120, 144.000], ["M9", 306.120, 148.000], ["M9", 306.120, 152.000], ["M9", 306.120, 156.000], ["M9", 302.040, 144.000], ["M9", 302.040, 148.000], ["M9", 302.040, 152.000], ["M9", 302.040, 156.000], ["M9", 297.960, 144.000], ["M9", 297.960, 148.000], ["M9", 297.960, 152.000], ["M9", 297.960, 156.000], ["M9", 293.880, 144.000], ["M9", 293.880, 148.000], ["M9", 293.880, 152.000], ["M9", 293.880, 156.000], ["M9", 306.120, 194.000], ["M9", 306.120, 198.000], ["M9", 306.120, 202.000], ["M9", 306.120, 206.000], ["M9", 302.040, 194.000], ["M9", 302.040, 198.000], ["M9", 302.040, 202.000], ["M9", 302.040, 206.000], ["M9", 297.960, 194.000], ["M9", 297.960, 198.000], ["M9", 297.960, 202.000], ["M9", 297.960, 206.000], ["M9", 293.880, 194.000], ["M9", 293.880, 198.000], ["M9", 293.880, 202.000], ["M9", 293.880, 206.000], ["M9", 356.120, 44.000], ["M9", 356.120, 48.000], ["M9", 356.120, 52.000], ["M9", 356.120, 56.000], ["M9", 352.040, 44.000], ["M9", 352.040, 48.000], ["M9", 352.040, 52.000], ["M9", 352.040, 56.000], ["M9", 347.960, 44.000], ["M9", 347.960, 48.000], ["M9", 347.960, 52.000], ["M9", 347.960, 56.000], ["M9", 343.880, 44.000], ["M9", 343.880, 48.000], ["M9", 343.880, 52.000], ["M9", 343.880, 56.000], ["M9", 356.120, 94.000], ["M9", 356.120, 98.000], ["M9", 356.120, 102.000], ["M9", 356.120, 106.000], ["M9", 352.040, 94.000], ["M9", 352.040, 98.000], ["M9", 352.040, 102.000], ["M9", 352.040, 106.000], ["M9", 347.960, 94.000], ["M9", 347.960, 98.000], ["M9", 347.960, 102.000], ["M9", 347.960, 106.000], ["M9", 343.880, 94.000], ["M9", 343.880, 98.000], ["M9", 343.880, 102.000], ["M9", 343.880, 106.000], ["M9", 356.120, 144.000], ["M9", 356.120, 148.000], ["M9", 356.120, 152.000], ["M9", 356.120, 156.000], ["M9", 352.040, 144.000], ["M9", 352.040, 148.000], ["M9", 352.040, 152.000], ["M9", 352.040, 156.000], ["M9", 347.960, 144.000], ["M9", 347.960, 148.000], ["M9", 347.960, 152.000], ["M9", 347.960, 156.000], ["M9", 343.880, 144.000], ["M9", 343.880, 148.000], ["M9", 343.880, 152.000], ["M9", 343.880, 156.000], ["M9", 356.120, 194.000], ["M9", 356.120, 198.000], ["M9", 356.120, 202.000], ["M9", 356.120, 206.000], ["M9", 352.040, 194.000], ["M9", 352.040, 198.000], ["M9", 352.040, 202.000], ["M9", 352.040, 206.000], ["M9", 347.960, 194.000], ["M9", 347.960, 198.000], ["M9", 347.960, 202.000], ["M9", 347.960, 206.000], ["M9", 343.880, 194.000], ["M9", 343.880, 198.000], ["M9", 343.880, 202.000], ["M9", 343.880, 206.000], ["M9", 406.120, 44.000], ["M9", 406.120, 48.000], ["M9", 406.120, 52.000], ["M9", 406.120, 56.000], ["M9", 402.040, 44.000], ["M9", 402.040, 48.000], ["M9", 402.040, 52.000], ["M9", 402.040, 56.000], ["M9", 397.960, 44.000], ["M9", 397.960, 48.000], ["M9", 397.960, 52.000], ["M9", 397.960, 56.000], ["M9", 393.880, 44.000], ["M9", 393.880, 48.000], ["M9", 393.880, 52.000], ["M9", 393.880, 56.000], ["M9", 406.120, 94.000], ["M9", 406.120, 98.000], ["M9", 406.120, 102.000], ["M9", 406.120, 106.000], ["M9", 402.040, 94.000], ["M9", 402.040, 98.000], ["M9", 402.040, 102.000], ["M9", 402.040, 106.000], ["M9", 397.960, 94.000], ["M9", 397.960, 98.000], ["M9", 397.960, 102.000], ["M9", 397.960, 106.000], ["M9", 393.880, 94.000], ["M9", 393.880, 98.000], ["M9", 393.880, 102.000], ["M9", 393.880, 106.000], ["M9", 406.120, 144.000], ["M9", 406.120, 148.000], ["M9", 406.120, 152.000], ["M9", 406.120, 156.000], ["M9", 402.040, 144.000], ["M9", 402.040, 148.000], ["M9", 402.040, 152.000], ["M9", 402.040, 156.000], ["M9", 397.960, 144.000], ["M9", 397.960, 148.000], ["M9", 397.960, 152.000], ["M9", 397.960, 156.000], ["M9", 393.880, 144.000], ["M9", 393.880, 148.000], ["M9", 393.880, 152.000], ["M9", 393.880, 156.000], ["M9", 406.120, 194.000], ["M9", 406.120, 198.000], ["M9", 406.120, 202.000], ["M9", 406.120, 206.000], ["M9", 402.040, 194.000], ["M9", 402.040, 198.000], ["M9", 402.040, 202.000], ["M9", 402.040, 206.000], ["M9", 397.960, 194.000], ["M9", 397.960, 198.000], ["M9", 397.960, 202.000], ["M9", 397.960, 206.000], ["M9", 393.880, 194.000], ["M9", 393.880, 198.000], ["M9", 393.880, 202.000], ["M9", 393.880, 206.000], ["M9", 456.120, 44.000], ["M9", 456.120, 48.000], ["M9", 456.120, 52.000], ["M9", 456.120, 56.000], ["M9", 452.040, 44.000], ["M9", 452.040, 48.000], ["M9", 452.040, 52.000], ["M9", 452.040, 56.000], ["M9", 447.960, 44.000], ["M9", 447.960, 48.000], ["M9", 447.960, 52.000], ["M9", 447.960, 56.000], ["M9", 443.880, 44.000], ["M9", 443.880, 48.000], ["M9", 443.880, 52.000], ["M9", 443.880, 56.000], ["M9", 456.120, 94.000], ["M9", 456.120, 98.000], ["M9", 456.120, 102.000], ["M9", 456.120, 106.000], ["M9", 452.040, 94.000], ["M9", 452.040, 98.000], ["M9", 452.040, 102.000], ["M9", 452.040, 106.000], ["M9", 447.960, 94.000], ["M9", 447.960, 98.000], ["M9", 447.960, 102.000], ["M9", 447.960, 106.000], ["M9", 443.880, 94.000], ["M9", 443.880, 98.000], ["M9", 443.880, 102.000], ["M9", 443.880, 106.000], ["M9", 456.120, 144.000], ["M9", 456.120, 148.000], ["M9", 456.120, 152.000], ["M9", 456.120, 156.000], ["M9", 452.040, 144.000], ["M9", 452.040, 148.000], ["M9", 452.040, 152.000], ["M9", 452.040, 156.000], ["M9", 447.960, 144.000], ["M9", 447.960, 148.000], ["M9", 447.960, 152.000], ["M9", 447.960, 156.000], ["M9", 443.880, 144.000], ["M9", 443.880, 148.000], ["M9", 443.880, 152.000], ["M9", 443.880, 156.000], ["M9", 456.120, 194.000], ["M9", 456.120, 198.000], ["M9", 456.120, 202.000], ["M9", 456.120, 206.000], ["M9", 452.040, 194.000], ["M9", 452.040, 198.000], ["M9", 452.040, 202.000], ["M9", 452.040, 206.000], ["M9", 447.960, 194.000], ["M9", 447.960, 198.000], ["M9", 447.960, 202.000], ["M9", 447.960, 206.000], ["M9", 443.880, 194.000], ["M9", 443.880, 198.000], ["M9", 443.880, 202.000], ["M9", 443.880, 206.000], ["M9", 506.120, 44.000], ["M9", 506.120, 48.000], ["M9", 506.120, 52.000], ["M9", 506.120, 56.000], ["M9", 502.040, 44.000], ["M9", 502.040, 48.000], ["M9", 502.040, 52.000], ["M9", 502.040, 56.000], ["M9", 497.960, 44.000], ["M9", 497.960, 48.000], ["M9", 497.960, 52.000], ["M9", 497.960, 56.000], ["M9", 493.880, 44.000], ["M9", 493.880, 48.000], ["M9", 493.880, 52.000], ["M9", 493.880, 56.000], ["M9", 506.120, 94.000], ["M9", 506.120, 98.000], ["M9", 506.120, 102.000], ["M9", 506.120, 106.000], ["M9", 502.040, 94.000], ["M9", 502.040, 98.000], ["M9", 502.040, 102.000], ["M9", 502.040, 106.000], ["M9", 497.960, 94.000], ["M9", 497.960, 98.000], ["M9", 497.960, 102.000], ["M9", 497.960, 106.000], ["M9", 493.880, 94.000], ["M9", 493.880, 98.000], ["M9", 493.880, 102.000], ["M9", 493.880, 106.000], ["M9", 506.120, 144.000], ["M9", 506.120, 148.000], ["M9", 506.120, 152.000], ["M9", 506.120, 156.000], ["M9", 502.040, 144.000], ["M9", 502.040, 148.000], ["M9", 502.040, 152.000], ["M9", 502.040, 156.000], ["M9", 497.960, 144.000], ["M9", 497.960, 148.000], ["M9", 497.960, 152.000], ["M9", 497.960, 156.000], ["M9", 493.880, 144.000], ["M9", 493.880, 148.000], ["M9", 493.880, 152.000], ["M9", 493.880, 156.000], ["M9", 506.120, 194.000], ["M9", 506.120, 198.000], ["M9", 506.120, 202.000], ["M9", 506.120, 206.000], ["M9", 502.040, 194.000], ["M9", 502.040, 198.000], ["M9", 502.040, 202.000], ["M9", 502.040, 206.000], ["M9", 497.960, 194.000], ["M9", 497.960, 198.000], ["M9", 497.960, 202.000], ["M9", 497.960, 206.000], ["M9", 493.880, 194.000], ["M9", 493.880, 198.000], ["M9", 493.880, 202.000], ["M9", 493.880, 206.000]]
sources.VDD_SNS = [["M9", 306.000, 169.000], ["M9", 306.000, 173.000], ["M9", 306.000, 177.000], ["M9", 306.000, 181.000], ["M9", 302.000, 169.000], ["M9", 302.000, 173.000], ["M9", 302.000, 177.000], ["M9", 302.000, 181.000], ["M9", 298.000, 169.000], ["M9", 298.000, 173.000], ["M9", 298.000, 177.000], ["M9", 298.000, 181.000], ["M9", 294.000, 169.000], ["M9", 294.000, 173.000], ["M9", 294.000, 177.000], ["M9", 294.000, 181.000]]
sources.VSS_SNS = [["M9", 306.000, 219.000], ["M9", 306.000, 223.000], ["M9", 306.000, 227.000], ["M9", 306.000, 231.000], ["M9", 302.000, 219.000], ["M9", 302.000, 223.000], ["M9", 302.000, 227.000], ["M9", 302.000, 231.000], ["M9", 298.000, 219.000], ["M9", 298.000, 223.000], ["M9", 298.000, 227.000], ["M9", 298.000, 231.000], ["M9", 294.000, 219.000], ["M9", 294.000, 223.000], ["M9", 294.000, 227.000], ["M9", 294.000, 231.000]]
