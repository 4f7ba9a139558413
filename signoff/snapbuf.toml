include = "signoff/snapbuf.limits.toml"
design = "designs/snapbuf.json"
patience = 3

# The make targets' build folders and the partition's GDS, which TOP_BUILD,
# PART_VIEWS and PART_GDS move
[vars]
top_build = "build/snapbuf"
part_views = "build/snapbuf_part/views"
part_gds = "build/snapbuf_part/snapbuf_part.final.gds"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/snapbuf.final.odb"
gds = "$top_build/snapbuf.final.gds"

# BUMP FEEDS
# The chip's bumps stand in a checkerboard, each rail on a 50 um pitch both
# ways, with pads of 16 um. Each bump feeds the nearest M9 strap of its rail,
# here as five points along the strap under its pad (make top-sources).
[power]
sources.VDD = [
  ["M9", 27.530, 19.000], ["M9", 27.530, 22.000], ["M9", 27.530, 25.000], ["M9", 27.530, 28.000], ["M9", 27.530, 31.000],
  ["M9", 27.530, 69.000], ["M9", 27.530, 72.000], ["M9", 27.530, 75.000], ["M9", 27.530, 78.000], ["M9", 27.530, 81.000],
  ["M9", 27.530, 119.000], ["M9", 27.530, 122.000], ["M9", 27.530, 125.000], ["M9", 27.530, 128.000], ["M9", 27.530, 131.000],
  ["M9", 27.530, 169.000], ["M9", 27.530, 172.000], ["M9", 27.530, 175.000], ["M9", 27.530, 178.000], ["M9", 27.530, 181.000],
  ["M9", 27.530, 219.000], ["M9", 27.530, 222.000], ["M9", 27.530, 225.000], ["M9", 27.530, 228.000], ["M9", 27.530, 231.000],
  ["M9", 27.530, 269.000], ["M9", 27.530, 272.000], ["M9", 27.530, 275.000], ["M9", 27.530, 278.000], ["M9", 27.530, 281.000],
  ["M9", 27.530, 319.000], ["M9", 27.530, 322.000], ["M9", 27.530, 325.000], ["M9", 27.530, 328.000], ["M9", 27.530, 331.000],
  ["M9", 27.530, 369.000], ["M9", 27.530, 372.000], ["M9", 27.530, 375.000], ["M9", 27.530, 378.000], ["M9", 27.530, 381.000],
  ["M9", 27.530, 419.000], ["M9", 27.530, 422.000], ["M9", 27.530, 425.000], ["M9", 27.530, 428.000], ["M9", 27.530, 431.000],
  ["M9", 27.530, 469.000], ["M9", 27.530, 472.000], ["M9", 27.530, 475.000], ["M9", 27.530, 478.000], ["M9", 27.530, 481.000],
  ["M9", 27.530, 519.000], ["M9", 27.530, 522.000], ["M9", 27.530, 525.000], ["M9", 27.530, 528.000], ["M9", 27.530, 531.000],
  ["M9", 27.530, 569.000], ["M9", 27.530, 572.000], ["M9", 27.530, 575.000], ["M9", 27.530, 578.000], ["M9", 27.530, 581.000],
  ["M9", 75.530, 19.000], ["M9", 75.530, 22.000], ["M9", 75.530, 25.000], ["M9", 75.530, 28.000], ["M9", 75.530, 31.000],
  ["M9", 75.530, 69.000], ["M9", 75.530, 72.000], ["M9", 75.530, 75.000], ["M9", 75.530, 78.000], ["M9", 75.530, 81.000],
  ["M9", 75.530, 119.000], ["M9", 75.530, 122.000], ["M9", 75.530, 125.000], ["M9", 75.530, 128.000], ["M9", 75.530, 131.000],
  ["M9", 75.530, 169.000], ["M9", 75.530, 172.000], ["M9", 75.530, 175.000], ["M9", 75.530, 178.000], ["M9", 75.530, 181.000],
  ["M9", 75.530, 219.000], ["M9", 75.530, 222.000], ["M9", 75.530, 225.000], ["M9", 75.530, 228.000], ["M9", 75.530, 231.000],
  ["M9", 75.530, 269.000], ["M9", 75.530, 272.000], ["M9", 75.530, 275.000], ["M9", 75.530, 278.000], ["M9", 75.530, 281.000],
  ["M9", 75.530, 319.000], ["M9", 75.530, 322.000], ["M9", 75.530, 325.000], ["M9", 75.530, 328.000], ["M9", 75.530, 331.000],
  ["M9", 75.530, 369.000], ["M9", 75.530, 372.000], ["M9", 75.530, 375.000], ["M9", 75.530, 378.000], ["M9", 75.530, 381.000],
  ["M9", 75.530, 419.000], ["M9", 75.530, 422.000], ["M9", 75.530, 425.000], ["M9", 75.530, 428.000], ["M9", 75.530, 431.000],
  ["M9", 75.530, 469.000], ["M9", 75.530, 472.000], ["M9", 75.530, 475.000], ["M9", 75.530, 478.000], ["M9", 75.530, 481.000],
  ["M9", 75.530, 519.000], ["M9", 75.530, 522.000], ["M9", 75.530, 525.000], ["M9", 75.530, 528.000], ["M9", 75.530, 531.000],
  ["M9", 75.530, 569.000], ["M9", 75.530, 572.000], ["M9", 75.530, 575.000], ["M9", 75.530, 578.000], ["M9", 75.530, 581.000],
  ["M9", 123.530, 19.000], ["M9", 123.530, 22.000], ["M9", 123.530, 25.000], ["M9", 123.530, 28.000], ["M9", 123.530, 31.000],
  ["M9", 123.530, 69.000], ["M9", 123.530, 72.000], ["M9", 123.530, 75.000], ["M9", 123.530, 78.000], ["M9", 123.530, 81.000],
  ["M9", 123.530, 119.000], ["M9", 123.530, 122.000], ["M9", 123.530, 125.000], ["M9", 123.530, 128.000], ["M9", 123.530, 131.000],
  ["M9", 123.530, 169.000], ["M9", 123.530, 172.000], ["M9", 123.530, 175.000], ["M9", 123.530, 178.000], ["M9", 123.530, 181.000],
  ["M9", 123.530, 219.000], ["M9", 123.530, 222.000], ["M9", 123.530, 225.000], ["M9", 123.530, 228.000], ["M9", 123.530, 231.000],
  ["M9", 123.530, 269.000], ["M9", 123.530, 272.000], ["M9", 123.530, 275.000], ["M9", 123.530, 278.000], ["M9", 123.530, 281.000],
  ["M9", 123.530, 319.000], ["M9", 123.530, 322.000], ["M9", 123.530, 325.000], ["M9", 123.530, 328.000], ["M9", 123.530, 331.000],
  ["M9", 123.530, 369.000], ["M9", 123.530, 372.000], ["M9", 123.530, 375.000], ["M9", 123.530, 378.000], ["M9", 123.530, 381.000],
  ["M9", 123.530, 419.000], ["M9", 123.530, 422.000], ["M9", 123.530, 425.000], ["M9", 123.530, 428.000], ["M9", 123.530, 431.000],
  ["M9", 123.530, 469.000], ["M9", 123.530, 472.000], ["M9", 123.530, 475.000], ["M9", 123.530, 478.000], ["M9", 123.530, 481.000],
  ["M9", 123.530, 519.000], ["M9", 123.530, 522.000], ["M9", 123.530, 525.000], ["M9", 123.530, 528.000], ["M9", 123.530, 531.000],
  ["M9", 123.530, 569.000], ["M9", 123.530, 572.000], ["M9", 123.530, 575.000], ["M9", 123.530, 578.000], ["M9", 123.530, 581.000],
  ["M9", 177.530, 19.000], ["M9", 177.530, 22.000], ["M9", 177.530, 25.000], ["M9", 177.530, 28.000], ["M9", 177.530, 31.000],
  ["M9", 177.530, 69.000], ["M9", 177.530, 72.000], ["M9", 177.530, 75.000], ["M9", 177.530, 78.000], ["M9", 177.530, 81.000],
  ["M9", 177.530, 119.000], ["M9", 177.530, 122.000], ["M9", 177.530, 125.000], ["M9", 177.530, 128.000], ["M9", 177.530, 131.000],
  ["M9", 177.530, 169.000], ["M9", 177.530, 172.000], ["M9", 177.530, 175.000], ["M9", 177.530, 178.000], ["M9", 177.530, 181.000],
  ["M9", 177.530, 219.000], ["M9", 177.530, 222.000], ["M9", 177.530, 225.000], ["M9", 177.530, 228.000], ["M9", 177.530, 231.000],
  ["M9", 177.530, 269.000], ["M9", 177.530, 272.000], ["M9", 177.530, 275.000], ["M9", 177.530, 278.000], ["M9", 177.530, 281.000],
  ["M9", 177.530, 319.000], ["M9", 177.530, 322.000], ["M9", 177.530, 325.000], ["M9", 177.530, 328.000], ["M9", 177.530, 331.000],
  ["M9", 177.530, 369.000], ["M9", 177.530, 372.000], ["M9", 177.530, 375.000], ["M9", 177.530, 378.000], ["M9", 177.530, 381.000],
  ["M9", 177.530, 419.000], ["M9", 177.530, 422.000], ["M9", 177.530, 425.000], ["M9", 177.530, 428.000], ["M9", 177.530, 431.000],
  ["M9", 177.530, 469.000], ["M9", 177.530, 472.000], ["M9", 177.530, 475.000], ["M9", 177.530, 478.000], ["M9", 177.530, 481.000],
  ["M9", 177.530, 519.000], ["M9", 177.530, 522.000], ["M9", 177.530, 525.000], ["M9", 177.530, 528.000], ["M9", 177.530, 531.000],
  ["M9", 177.530, 569.000], ["M9", 177.530, 572.000], ["M9", 177.530, 575.000], ["M9", 177.530, 578.000], ["M9", 177.530, 581.000],
  ["M9", 225.530, 19.000], ["M9", 225.530, 22.000], ["M9", 225.530, 25.000], ["M9", 225.530, 28.000], ["M9", 225.530, 31.000],
  ["M9", 225.530, 69.000], ["M9", 225.530, 72.000], ["M9", 225.530, 75.000], ["M9", 225.530, 78.000], ["M9", 225.530, 81.000],
  ["M9", 225.530, 119.000], ["M9", 225.530, 122.000], ["M9", 225.530, 125.000], ["M9", 225.530, 128.000], ["M9", 225.530, 131.000],
  ["M9", 225.530, 169.000], ["M9", 225.530, 172.000], ["M9", 225.530, 175.000], ["M9", 225.530, 178.000], ["M9", 225.530, 181.000],
  ["M9", 225.530, 219.000], ["M9", 225.530, 222.000], ["M9", 225.530, 225.000], ["M9", 225.530, 228.000], ["M9", 225.530, 231.000],
  ["M9", 225.530, 269.000], ["M9", 225.530, 272.000], ["M9", 225.530, 275.000], ["M9", 225.530, 278.000], ["M9", 225.530, 281.000],
  ["M9", 225.530, 319.000], ["M9", 225.530, 322.000], ["M9", 225.530, 325.000], ["M9", 225.530, 328.000], ["M9", 225.530, 331.000],
  ["M9", 225.530, 369.000], ["M9", 225.530, 372.000], ["M9", 225.530, 375.000], ["M9", 225.530, 378.000], ["M9", 225.530, 381.000],
  ["M9", 225.530, 419.000], ["M9", 225.530, 422.000], ["M9", 225.530, 425.000], ["M9", 225.530, 428.000], ["M9", 225.530, 431.000],
  ["M9", 225.530, 469.000], ["M9", 225.530, 472.000], ["M9", 225.530, 475.000], ["M9", 225.530, 478.000], ["M9", 225.530, 481.000],
  ["M9", 225.530, 519.000], ["M9", 225.530, 522.000], ["M9", 225.530, 525.000], ["M9", 225.530, 528.000], ["M9", 225.530, 531.000],
  ["M9", 225.530, 569.000], ["M9", 225.530, 572.000], ["M9", 225.530, 575.000], ["M9", 225.530, 578.000], ["M9", 225.530, 581.000],
  ["M9", 273.530, 19.000], ["M9", 273.530, 22.000], ["M9", 273.530, 25.000], ["M9", 273.530, 28.000], ["M9", 273.530, 31.000],
  ["M9", 273.530, 69.000], ["M9", 273.530, 72.000], ["M9", 273.530, 75.000], ["M9", 273.530, 78.000], ["M9", 273.530, 81.000],
  ["M9", 273.530, 119.000], ["M9", 273.530, 122.000], ["M9", 273.530, 125.000], ["M9", 273.530, 128.000], ["M9", 273.530, 131.000],
  ["M9", 273.530, 169.000], ["M9", 273.530, 172.000], ["M9", 273.530, 175.000], ["M9", 273.530, 178.000], ["M9", 273.530, 181.000],
  ["M9", 273.530, 219.000], ["M9", 273.530, 222.000], ["M9", 273.530, 225.000], ["M9", 273.530, 228.000], ["M9", 273.530, 231.000],
  ["M9", 273.530, 269.000], ["M9", 273.530, 272.000], ["M9", 273.530, 275.000], ["M9", 273.530, 278.000], ["M9", 273.530, 281.000],
  ["M9", 273.530, 319.000], ["M9", 273.530, 322.000], ["M9", 273.530, 325.000], ["M9", 273.530, 328.000], ["M9", 273.530, 331.000],
  ["M9", 273.530, 369.000], ["M9", 273.530, 372.000], ["M9", 273.530, 375.000], ["M9", 273.530, 378.000], ["M9", 273.530, 381.000],
  ["M9", 273.530, 419.000], ["M9", 273.530, 422.000], ["M9", 273.530, 425.000], ["M9", 273.530, 428.000], ["M9", 273.530, 431.000],
  ["M9", 273.530, 469.000], ["M9", 273.530, 472.000], ["M9", 273.530, 475.000], ["M9", 273.530, 478.000], ["M9", 273.530, 481.000],
  ["M9", 273.530, 519.000], ["M9", 273.530, 522.000], ["M9", 273.530, 525.000], ["M9", 273.530, 528.000], ["M9", 273.530, 531.000],
  ["M9", 273.530, 569.000], ["M9", 273.530, 572.000], ["M9", 273.530, 575.000], ["M9", 273.530, 578.000], ["M9", 273.530, 581.000],
]
sources.VSS = [
  ["M9", 48.530, 44.000], ["M9", 48.530, 47.000], ["M9", 48.530, 50.000], ["M9", 48.530, 53.000], ["M9", 48.530, 56.000],
  ["M9", 48.530, 100.000], ["M9", 48.530, 103.000], ["M9", 48.530, 106.000], ["M9", 48.530, 94.000], ["M9", 48.530, 97.000],
  ["M9", 48.530, 144.000], ["M9", 48.530, 147.000], ["M9", 48.530, 150.000], ["M9", 48.530, 153.000], ["M9", 48.530, 156.000],
  ["M9", 48.530, 194.000], ["M9", 48.530, 197.000], ["M9", 48.530, 200.000], ["M9", 48.530, 203.000], ["M9", 48.530, 206.000],
  ["M9", 48.530, 244.000], ["M9", 48.530, 247.000], ["M9", 48.530, 250.000], ["M9", 48.530, 253.000], ["M9", 48.530, 256.000],
  ["M9", 48.530, 294.000], ["M9", 48.530, 297.000], ["M9", 48.530, 300.000], ["M9", 48.530, 303.000], ["M9", 48.530, 306.000],
  ["M9", 48.530, 344.000], ["M9", 48.530, 347.000], ["M9", 48.530, 350.000], ["M9", 48.530, 353.000], ["M9", 48.530, 356.000],
  ["M9", 48.530, 394.000], ["M9", 48.530, 397.000], ["M9", 48.530, 400.000], ["M9", 48.530, 403.000], ["M9", 48.530, 406.000],
  ["M9", 48.530, 444.000], ["M9", 48.530, 447.000], ["M9", 48.530, 450.000], ["M9", 48.530, 453.000], ["M9", 48.530, 456.000],
  ["M9", 48.530, 494.000], ["M9", 48.530, 497.000], ["M9", 48.530, 500.000], ["M9", 48.530, 503.000], ["M9", 48.530, 506.000],
  ["M9", 48.530, 544.000], ["M9", 48.530, 547.000], ["M9", 48.530, 550.000], ["M9", 48.530, 553.000], ["M9", 48.530, 556.000],
  ["M9", 48.530, 592.100], ["M9", 48.530, 593.262], ["M9", 48.530, 596.262], ["M9", 48.530, 599.262], ["M9", 48.530, 600.424],
  ["M9", 102.530, 44.000], ["M9", 102.530, 47.000], ["M9", 102.530, 50.000], ["M9", 102.530, 53.000], ["M9", 102.530, 56.000],
  ["M9", 102.530, 100.000], ["M9", 102.530, 103.000], ["M9", 102.530, 106.000], ["M9", 102.530, 94.000], ["M9", 102.530, 97.000],
  ["M9", 102.530, 144.000], ["M9", 102.530, 147.000], ["M9", 102.530, 150.000], ["M9", 102.530, 153.000], ["M9", 102.530, 156.000],
  ["M9", 102.530, 194.000], ["M9", 102.530, 197.000], ["M9", 102.530, 200.000], ["M9", 102.530, 203.000], ["M9", 102.530, 206.000],
  ["M9", 102.530, 244.000], ["M9", 102.530, 247.000], ["M9", 102.530, 250.000], ["M9", 102.530, 253.000], ["M9", 102.530, 256.000],
  ["M9", 102.530, 294.000], ["M9", 102.530, 297.000], ["M9", 102.530, 300.000], ["M9", 102.530, 303.000], ["M9", 102.530, 306.000],
  ["M9", 102.530, 344.000], ["M9", 102.530, 347.000], ["M9", 102.530, 350.000], ["M9", 102.530, 353.000], ["M9", 102.530, 356.000],
  ["M9", 102.530, 394.000], ["M9", 102.530, 397.000], ["M9", 102.530, 400.000], ["M9", 102.530, 403.000], ["M9", 102.530, 406.000],
  ["M9", 102.530, 444.000], ["M9", 102.530, 447.000], ["M9", 102.530, 450.000], ["M9", 102.530, 453.000], ["M9", 102.530, 456.000],
  ["M9", 102.530, 494.000], ["M9", 102.530, 497.000], ["M9", 102.530, 500.000], ["M9", 102.530, 503.000], ["M9", 102.530, 506.000],
  ["M9", 102.530, 544.000], ["M9", 102.530, 547.000], ["M9", 102.530, 550.000], ["M9", 102.530, 553.000], ["M9", 102.530, 556.000],
  ["M9", 102.530, 592.100], ["M9", 102.530, 593.262], ["M9", 102.530, 596.262], ["M9", 102.530, 599.262], ["M9", 102.530, 600.424],
  ["M9", 150.530, 44.000], ["M9", 150.530, 47.000], ["M9", 150.530, 50.000], ["M9", 150.530, 53.000], ["M9", 150.530, 56.000],
  ["M9", 150.530, 100.000], ["M9", 150.530, 103.000], ["M9", 150.530, 106.000], ["M9", 150.530, 94.000], ["M9", 150.530, 97.000],
  ["M9", 150.530, 144.000], ["M9", 150.530, 147.000], ["M9", 150.530, 150.000], ["M9", 150.530, 153.000], ["M9", 150.530, 156.000],
  ["M9", 150.530, 194.000], ["M9", 150.530, 197.000], ["M9", 150.530, 200.000], ["M9", 150.530, 203.000], ["M9", 150.530, 206.000],
  ["M9", 150.530, 244.000], ["M9", 150.530, 247.000], ["M9", 150.530, 250.000], ["M9", 150.530, 253.000], ["M9", 150.530, 256.000],
  ["M9", 150.530, 294.000], ["M9", 150.530, 297.000], ["M9", 150.530, 300.000], ["M9", 150.530, 303.000], ["M9", 150.530, 306.000],
  ["M9", 150.530, 344.000], ["M9", 150.530, 347.000], ["M9", 150.530, 350.000], ["M9", 150.530, 353.000], ["M9", 150.530, 356.000],
  ["M9", 150.530, 394.000], ["M9", 150.530, 397.000], ["M9", 150.530, 400.000], ["M9", 150.530, 403.000], ["M9", 150.530, 406.000],
  ["M9", 150.530, 444.000], ["M9", 150.530, 447.000], ["M9", 150.530, 450.000], ["M9", 150.530, 453.000], ["M9", 150.530, 456.000],
  ["M9", 150.530, 494.000], ["M9", 150.530, 497.000], ["M9", 150.530, 500.000], ["M9", 150.530, 503.000], ["M9", 150.530, 506.000],
  ["M9", 150.530, 544.000], ["M9", 150.530, 547.000], ["M9", 150.530, 550.000], ["M9", 150.530, 553.000], ["M9", 150.530, 556.000],
  ["M9", 150.530, 592.100], ["M9", 150.530, 593.262], ["M9", 150.530, 596.262], ["M9", 150.530, 599.262], ["M9", 150.530, 600.424],
  ["M9", 198.530, 44.000], ["M9", 198.530, 47.000], ["M9", 198.530, 50.000], ["M9", 198.530, 53.000], ["M9", 198.530, 56.000],
  ["M9", 198.530, 100.000], ["M9", 198.530, 103.000], ["M9", 198.530, 106.000], ["M9", 198.530, 94.000], ["M9", 198.530, 97.000],
  ["M9", 198.530, 144.000], ["M9", 198.530, 147.000], ["M9", 198.530, 150.000], ["M9", 198.530, 153.000], ["M9", 198.530, 156.000],
  ["M9", 198.530, 194.000], ["M9", 198.530, 197.000], ["M9", 198.530, 200.000], ["M9", 198.530, 203.000], ["M9", 198.530, 206.000],
  ["M9", 198.530, 244.000], ["M9", 198.530, 247.000], ["M9", 198.530, 250.000], ["M9", 198.530, 253.000], ["M9", 198.530, 256.000],
  ["M9", 198.530, 294.000], ["M9", 198.530, 297.000], ["M9", 198.530, 300.000], ["M9", 198.530, 303.000], ["M9", 198.530, 306.000],
  ["M9", 198.530, 344.000], ["M9", 198.530, 347.000], ["M9", 198.530, 350.000], ["M9", 198.530, 353.000], ["M9", 198.530, 356.000],
  ["M9", 198.530, 394.000], ["M9", 198.530, 397.000], ["M9", 198.530, 400.000], ["M9", 198.530, 403.000], ["M9", 198.530, 406.000],
  ["M9", 198.530, 444.000], ["M9", 198.530, 447.000], ["M9", 198.530, 450.000], ["M9", 198.530, 453.000], ["M9", 198.530, 456.000],
  ["M9", 198.530, 494.000], ["M9", 198.530, 497.000], ["M9", 198.530, 500.000], ["M9", 198.530, 503.000], ["M9", 198.530, 506.000],
  ["M9", 198.530, 544.000], ["M9", 198.530, 547.000], ["M9", 198.530, 550.000], ["M9", 198.530, 553.000], ["M9", 198.530, 556.000],
  ["M9", 198.530, 592.100], ["M9", 198.530, 593.262], ["M9", 198.530, 596.262], ["M9", 198.530, 599.262], ["M9", 198.530, 600.424],
  ["M9", 252.530, 44.000], ["M9", 252.530, 47.000], ["M9", 252.530, 50.000], ["M9", 252.530, 53.000], ["M9", 252.530, 56.000],
  ["M9", 252.530, 100.000], ["M9", 252.530, 103.000], ["M9", 252.530, 106.000], ["M9", 252.530, 94.000], ["M9", 252.530, 97.000],
  ["M9", 252.530, 144.000], ["M9", 252.530, 147.000], ["M9", 252.530, 150.000], ["M9", 252.530, 153.000], ["M9", 252.530, 156.000],
  ["M9", 252.530, 194.000], ["M9", 252.530, 197.000], ["M9", 252.530, 200.000], ["M9", 252.530, 203.000], ["M9", 252.530, 206.000],
  ["M9", 252.530, 244.000], ["M9", 252.530, 247.000], ["M9", 252.530, 250.000], ["M9", 252.530, 253.000], ["M9", 252.530, 256.000],
  ["M9", 252.530, 294.000], ["M9", 252.530, 297.000], ["M9", 252.530, 300.000], ["M9", 252.530, 303.000], ["M9", 252.530, 306.000],
  ["M9", 252.530, 344.000], ["M9", 252.530, 347.000], ["M9", 252.530, 350.000], ["M9", 252.530, 353.000], ["M9", 252.530, 356.000],
  ["M9", 252.530, 394.000], ["M9", 252.530, 397.000], ["M9", 252.530, 400.000], ["M9", 252.530, 403.000], ["M9", 252.530, 406.000],
  ["M9", 252.530, 444.000], ["M9", 252.530, 447.000], ["M9", 252.530, 450.000], ["M9", 252.530, 453.000], ["M9", 252.530, 456.000],
  ["M9", 252.530, 494.000], ["M9", 252.530, 497.000], ["M9", 252.530, 500.000], ["M9", 252.530, 503.000], ["M9", 252.530, 506.000],
  ["M9", 252.530, 544.000], ["M9", 252.530, 547.000], ["M9", 252.530, 550.000], ["M9", 252.530, 553.000], ["M9", 252.530, 556.000],
  ["M9", 252.530, 592.100], ["M9", 252.530, 593.262], ["M9", 252.530, 596.262], ["M9", 252.530, 599.262], ["M9", 252.530, 600.424],
  ["M9", 300.530, 44.000], ["M9", 300.530, 47.000], ["M9", 300.530, 50.000], ["M9", 300.530, 53.000], ["M9", 300.530, 56.000],
  ["M9", 300.530, 100.000], ["M9", 300.530, 103.000], ["M9", 300.530, 106.000], ["M9", 300.530, 94.000], ["M9", 300.530, 97.000],
  ["M9", 300.530, 144.000], ["M9", 300.530, 147.000], ["M9", 300.530, 150.000], ["M9", 300.530, 153.000], ["M9", 300.530, 156.000],
  ["M9", 300.530, 194.000], ["M9", 300.530, 197.000], ["M9", 300.530, 200.000], ["M9", 300.530, 203.000], ["M9", 300.530, 206.000],
  ["M9", 300.530, 244.000], ["M9", 300.530, 247.000], ["M9", 300.530, 250.000], ["M9", 300.530, 253.000], ["M9", 300.530, 256.000],
  ["M9", 300.530, 294.000], ["M9", 300.530, 297.000], ["M9", 300.530, 300.000], ["M9", 300.530, 303.000], ["M9", 300.530, 306.000],
  ["M9", 300.530, 344.000], ["M9", 300.530, 347.000], ["M9", 300.530, 350.000], ["M9", 300.530, 353.000], ["M9", 300.530, 356.000],
  ["M9", 300.530, 394.000], ["M9", 300.530, 397.000], ["M9", 300.530, 400.000], ["M9", 300.530, 403.000], ["M9", 300.530, 406.000],
  ["M9", 300.530, 444.000], ["M9", 300.530, 447.000], ["M9", 300.530, 450.000], ["M9", 300.530, 453.000], ["M9", 300.530, 456.000],
  ["M9", 300.530, 494.000], ["M9", 300.530, 497.000], ["M9", 300.530, 500.000], ["M9", 300.530, 503.000], ["M9", 300.530, 506.000],
  ["M9", 300.530, 544.000], ["M9", 300.530, 547.000], ["M9", 300.530, 550.000], ["M9", 300.530, 553.000], ["M9", 300.530, 556.000],
  ["M9", 300.530, 592.100], ["M9", 300.530, 593.262], ["M9", 300.530, 596.262], ["M9", 300.530, 599.262], ["M9", 300.530, 600.424],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/snapbuf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snapbuf.sdc"]

# PARTITION
# The top is built on its routing copy of the abstract, without the M6
# obstruction, which the top replaces by a routing blockage (flow/top.mk).
[[macro]]
name = "snapbuf_part"
lef = "$top_build/snapbuf_part.lef"
gds = "$part_gds"
lib = { slow = "$part_views/snapbuf_part_slow.lib", typical = "$part_views/snapbuf_part_typical.lib", fast = "$part_views/snapbuf_part_fast.lib" }

# MEMORIES INSIDE THE PARTITION
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in the layout flow, and the RTL ties the top's own chain outputs low"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_north.stage1", "u_reset_south.stage1"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and reaches the top's two reset synchronizers"

# A partition's reset pin is no flop at this level. Behind it stands the partition's own reset
# synchronizer, which the partition's crossings check judges.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "the core reset reaches each partition's rst_n pin, behind which the partition's two-stage reset synchronizer stands"

[[crossing]]
scheme = "other"
from = ["mem_rst_n"]
to = ["u_part*.mem_rst_n"]
modes = ["func"]
reason = "the memory reset reaches only the partitions' mem_rst_n pins, behind each of which the partition's two-stage reset synchronizer stands"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The specification budgets the functional ports in func. Scan ports get the memory channel's
# 500 ps in both modes, and shift mode keeps the functional budgets at its 10 ns clocks.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "bf_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dump_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "axi*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# COVERAGE
[[coverage.exclude]]
module = "part_read_engine"
text = ["default: walk_state <= WALK_IDLE;"]
reason = "the walk state uses 11 of the 16 codes of its enum, resets to WALK_IDLE and is only ever assigned named states, so no input reaches another code"

[[coverage.exclude]]
module = "part_realigner"
text = ["default: state <= IDLE;"]
reason = "the dump state uses 7 of the 8 codes of its enum, resets to IDLE and is only ever assigned named states, so no input reaches the eighth"

[[coverage.exclude]]
module = "part_window"
text = ["default: state <= IDLE;"]
reason = "the window state uses 8 of the 16 codes of its enum, resets to IDLE and is only ever assigned named states, so no input reaches another code"
