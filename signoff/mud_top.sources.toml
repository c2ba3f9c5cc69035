# Top level feed points, written by scripts/bump_sources.tcl from the top floorplan

[power]
sources.VDD = [
    ["M9", 21.000, 21.880],
    ["M9", 21.000, 25.880],
    ["M9", 21.000, 29.880],
    ["M9", 13.000, 21.880],
    ["M9", 13.000, 25.880],
    ["M9", 13.000, 29.880],
    ["M9", 21.000, 121.880],
    ["M9", 21.000, 125.880],
    ["M9", 21.000, 129.880],
    ["M9", 13.000, 121.880],
    ["M9", 13.000, 125.880],
    ["M9", 13.000, 129.880],
    ["M9", 21.000, 221.880],
    ["M9", 21.000, 225.880],
    ["M9", 21.000, 229.880],
    ["M9", 13.000, 221.880],
    ["M9", 13.000, 225.880],
    ["M9", 13.000, 229.880],
    ["M9", 21.000, 321.880],
    ["M9", 21.000, 325.880],
    ["M9", 21.000, 329.880],
    ["M9", 13.000, 321.880],
    ["M9", 13.000, 325.880],
    ["M9", 13.000, 329.880],
    ["M9", 69.000, 71.880],
    ["M9", 69.000, 75.880],
    ["M9", 69.000, 79.880],
    ["M9", 61.000, 71.880],
    ["M9", 61.000, 75.880],
    ["M9", 61.000, 79.880],
    ["M9", 69.000, 171.880],
    ["M9", 69.000, 175.880],
    ["M9", 69.000, 179.880],
    ["M9", 61.000, 171.880],
    ["M9", 61.000, 175.880],
    ["M9", 61.000, 179.880],
    ["M9", 69.000, 271.880],
    ["M9", 69.000, 275.880],
    ["M9", 69.000, 279.880],
    ["M9", 61.000, 271.880],
    ["M9", 61.000, 275.880],
    ["M9", 61.000, 279.880],
    ["M9", 69.000, 371.880],
    ["M9", 69.000, 375.880],
    ["M9", 69.000, 379.880],
    ["M9", 61.000, 371.880],
    ["M9", 61.000, 375.880],
    ["M9", 61.000, 379.880],
    ["M9", 125.000, 21.880],
    ["M9", 125.000, 25.880],
    ["M9", 125.000, 29.880],
    ["M9", 117.000, 21.880],
    ["M9", 117.000, 25.880],
    ["M9", 117.000, 29.880],
    ["M9", 125.000, 121.880],
    ["M9", 125.000, 125.880],
    ["M9", 125.000, 129.880],
    ["M9", 117.000, 121.880],
    ["M9", 117.000, 125.880],
    ["M9", 117.000, 129.880],
    ["M9", 125.000, 221.880],
    ["M9", 125.000, 225.880],
    ["M9", 125.000, 229.880],
    ["M9", 117.000, 221.880],
    ["M9", 117.000, 225.880],
    ["M9", 117.000, 229.880],
    ["M9", 125.000, 321.880],
    ["M9", 125.000, 325.880],
    ["M9", 125.000, 329.880],
    ["M9", 117.000, 321.880],
    ["M9", 117.000, 325.880],
    ["M9", 117.000, 329.880],
    ["M9", 173.000, 71.880],
    ["M9", 173.000, 75.880],
    ["M9", 173.000, 79.880],
    ["M9", 165.000, 71.880],
    ["M9", 165.000, 75.880],
    ["M9", 165.000, 79.880],
    ["M9", 173.000, 171.880],
    ["M9", 173.000, 175.880],
    ["M9", 173.000, 179.880],
    ["M9", 165.000, 171.880],
    ["M9", 165.000, 175.880],
    ["M9", 165.000, 179.880],
    ["M9", 173.000, 271.880],
    ["M9", 173.000, 275.880],
    ["M9", 173.000, 279.880],
    ["M9", 165.000, 271.880],
    ["M9", 165.000, 275.880],
    ["M9", 165.000, 279.880],
    ["M9", 173.000, 371.880],
    ["M9", 173.000, 375.880],
    ["M9", 173.000, 379.880],
    ["M9", 165.000, 371.880],
    ["M9", 165.000, 375.880],
    ["M9", 165.000, 379.880],
    ["M9", 221.000, 21.880],
    ["M9", 221.000, 25.880],
    ["M9", 221.000, 29.880],
    ["M9", 213.000, 21.880],
    ["M9", 213.000, 25.880],
    ["M9", 213.000, 29.880],
    ["M9", 221.000, 121.880],
    ["M9", 221.000, 125.880],
    ["M9", 221.000, 129.880],
    ["M9", 213.000, 121.880],
    ["M9", 213.000, 125.880],
    ["M9", 213.000, 129.880],
    ["M9", 221.000, 221.880],
    ["M9", 221.000, 225.880],
    ["M9", 221.000, 229.880],
    ["M9", 213.000, 221.880],
    ["M9", 213.000, 225.880],
    ["M9", 213.000, 229.880],
    ["M9", 221.000, 321.880],
    ["M9", 221.000, 325.880],
    ["M9", 221.000, 329.880],
    ["M9", 213.000, 321.880],
    ["M9", 213.000, 325.880],
    ["M9", 213.000, 329.880],
    ["M9", 269.000, 71.880],
    ["M9", 269.000, 75.880],
    ["M9", 269.000, 79.880],
    ["M9", 261.000, 71.880],
    ["M9", 261.000, 75.880],
    ["M9", 261.000, 79.880],
    ["M9", 269.000, 171.880],
    ["M9", 269.000, 175.880],
    ["M9", 269.000, 179.880],
    ["M9", 261.000, 171.880],
    ["M9", 261.000, 175.880],
    ["M9", 261.000, 179.880],
    ["M9", 269.000, 271.880],
    ["M9", 269.000, 275.880],
    ["M9", 269.000, 279.880],
    ["M9", 261.000, 271.880],
    ["M9", 261.000, 275.880],
    ["M9", 261.000, 279.880],
    ["M9", 269.000, 371.880],
    ["M9", 269.000, 375.880],
    ["M9", 269.000, 379.880],
    ["M9", 261.000, 371.880],
    ["M9", 261.000, 375.880],
    ["M9", 261.000, 379.880],
    ["M9", 325.000, 21.880],
    ["M9", 325.000, 25.880],
    ["M9", 325.000, 29.880],
    ["M9", 317.000, 21.880],
    ["M9", 317.000, 25.880],
    ["M9", 317.000, 29.880],
    ["M9", 325.000, 121.880],
    ["M9", 325.000, 125.880],
    ["M9", 325.000, 129.880],
    ["M9", 317.000, 121.880],
    ["M9", 317.000, 125.880],
    ["M9", 317.000, 129.880],
    ["M9", 325.000, 221.880],
    ["M9", 325.000, 225.880],
    ["M9", 325.000, 229.880],
    ["M9", 317.000, 221.880],
    ["M9", 317.000, 225.880],
    ["M9", 317.000, 229.880],
    ["M9", 325.000, 321.880],
    ["M9", 325.000, 325.880],
    ["M9", 325.000, 329.880],
    ["M9", 317.000, 321.880],
    ["M9", 317.000, 325.880],
    ["M9", 317.000, 329.880],
    ["M9", 373.000, 71.880],
    ["M9", 373.000, 75.880],
    ["M9", 373.000, 79.880],
    ["M9", 365.000, 71.880],
    ["M9", 365.000, 75.880],
    ["M9", 365.000, 79.880],
    ["M9", 373.000, 171.880],
    ["M9", 373.000, 175.880],
    ["M9", 373.000, 179.880],
    ["M9", 365.000, 171.880],
    ["M9", 365.000, 175.880],
    ["M9", 365.000, 179.880],
    ["M9", 373.000, 271.880],
    ["M9", 373.000, 275.880],
    ["M9", 373.000, 279.880],
    ["M9", 365.000, 271.880],
    ["M9", 365.000, 275.880],
    ["M9", 365.000, 279.880],
    ["M9", 373.000, 371.880],
    ["M9", 373.000, 375.880],
    ["M9", 373.000, 379.880],
    ["M9", 365.000, 371.880],
    ["M9", 365.000, 375.880],
    ["M9", 365.000, 379.880],
    ["M9", 421.000, 21.880],
    ["M9", 421.000, 25.880],
    ["M9", 421.000, 29.880],
    ["M9", 413.000, 21.880],
    ["M9", 413.000, 25.880],
    ["M9", 413.000, 29.880],
    ["M9", 421.000, 121.880],
    ["M9", 421.000, 125.880],
    ["M9", 421.000, 129.880],
    ["M9", 413.000, 121.880],
    ["M9", 413.000, 125.880],
    ["M9", 413.000, 129.880],
    ["M9", 421.000, 221.880],
    ["M9", 421.000, 225.880],
    ["M9", 421.000, 229.880],
    ["M9", 413.000, 221.880],
    ["M9", 413.000, 225.880],
    ["M9", 413.000, 229.880],
    ["M9", 421.000, 321.880],
    ["M9", 421.000, 325.880],
    ["M9", 421.000, 329.880],
    ["M9", 413.000, 321.880],
    ["M9", 413.000, 325.880],
    ["M9", 413.000, 329.880],
    ["M9", 469.000, 71.880],
    ["M9", 469.000, 75.880],
    ["M9", 469.000, 79.880],
    ["M9", 461.000, 71.880],
    ["M9", 461.000, 75.880],
    ["M9", 461.000, 79.880],
    ["M9", 469.000, 171.880],
    ["M9", 469.000, 175.880],
    ["M9", 469.000, 179.880],
    ["M9", 461.000, 171.880],
    ["M9", 461.000, 175.880],
    ["M9", 461.000, 179.880],
    ["M9", 469.000, 271.880],
    ["M9", 469.000, 275.880],
    ["M9", 469.000, 279.880],
    ["M9", 461.000, 271.880],
    ["M9", 461.000, 275.880],
    ["M9", 461.000, 279.880],
    ["M9", 469.000, 371.880],
    ["M9", 469.000, 375.880],
    ["M9", 469.000, 379.880],
    ["M9", 461.000, 371.880],
    ["M9", 461.000, 375.880],
    ["M9", 461.000, 379.880],
    ["M9", 525.000, 21.880],
    ["M9", 525.000, 25.880],
    ["M9", 525.000, 29.880],
    ["M9", 517.000, 21.880],
    ["M9", 517.000, 25.880],
    ["M9", 517.000, 29.880],
    ["M9", 525.000, 121.880],
    ["M9", 525.000, 125.880],
    ["M9", 525.000, 129.880],
    ["M9", 517.000, 121.880],
    ["M9", 517.000, 125.880],
    ["M9", 517.000, 129.880],
    ["M9", 525.000, 221.880],
    ["M9", 525.000, 225.880],
    ["M9", 525.000, 229.880],
    ["M9", 517.000, 221.880],
    ["M9", 517.000, 225.880],
    ["M9", 517.000, 229.880],
    ["M9", 525.000, 321.880],
    ["M9", 525.000, 325.880],
    ["M9", 525.000, 329.880],
    ["M9", 517.000, 321.880],
    ["M9", 517.000, 325.880],
    ["M9", 517.000, 329.880],
    ["M9", 573.000, 71.880],
    ["M9", 573.000, 75.880],
    ["M9", 573.000, 79.880],
    ["M9", 565.000, 71.880],
    ["M9", 565.000, 75.880],
    ["M9", 565.000, 79.880],
    ["M9", 573.000, 171.880],
    ["M9", 573.000, 175.880],
    ["M9", 573.000, 179.880],
    ["M9", 565.000, 171.880],
    ["M9", 565.000, 175.880],
    ["M9", 565.000, 179.880],
    ["M9", 573.000, 271.880],
    ["M9", 573.000, 275.880],
    ["M9", 573.000, 279.880],
    ["M9", 565.000, 271.880],
    ["M9", 565.000, 275.880],
    ["M9", 565.000, 279.880],
    ["M9", 573.000, 371.880],
    ["M9", 573.000, 375.880],
    ["M9", 573.000, 379.880],
    ["M9", 565.000, 371.880],
    ["M9", 565.000, 375.880],
    ["M9", 565.000, 379.880],
    ["M9", 621.000, 21.880],
    ["M9", 621.000, 25.880],
    ["M9", 621.000, 29.880],
    ["M9", 613.000, 21.880],
    ["M9", 613.000, 25.880],
    ["M9", 613.000, 29.880],
    ["M9", 621.000, 121.880],
    ["M9", 621.000, 125.880],
    ["M9", 621.000, 129.880],
    ["M9", 613.000, 121.880],
    ["M9", 613.000, 125.880],
    ["M9", 613.000, 129.880],
    ["M9", 621.000, 221.880],
    ["M9", 621.000, 225.880],
    ["M9", 621.000, 229.880],
    ["M9", 613.000, 221.880],
    ["M9", 613.000, 225.880],
    ["M9", 613.000, 229.880],
    ["M9", 621.000, 321.880],
    ["M9", 621.000, 325.880],
    ["M9", 621.000, 329.880],
    ["M9", 613.000, 321.880],
    ["M9", 613.000, 325.880],
    ["M9", 613.000, 329.880]
]
sources.VSS = [
    ["M9", 25.000, 71.880],
    ["M9", 25.000, 75.880],
    ["M9", 25.000, 79.880],
    ["M9", 17.000, 71.880],
    ["M9", 17.000, 75.880],
    ["M9", 17.000, 79.880],
    ["M9", 25.000, 171.880],
    ["M9", 25.000, 175.880],
    ["M9", 25.000, 179.880],
    ["M9", 17.000, 171.880],
    ["M9", 17.000, 175.880],
    ["M9", 17.000, 179.880],
    ["M9", 25.000, 271.880],
    ["M9", 25.000, 275.880],
    ["M9", 25.000, 279.880],
    ["M9", 17.000, 271.880],
    ["M9", 17.000, 275.880],
    ["M9", 17.000, 279.880],
    ["M9", 25.000, 371.880],
    ["M9", 25.000, 375.880],
    ["M9", 25.000, 379.880],
    ["M9", 17.000, 371.880],
    ["M9", 17.000, 375.880],
    ["M9", 17.000, 379.880],
    ["M9", 73.000, 21.880],
    ["M9", 73.000, 25.880],
    ["M9", 73.000, 29.880],
    ["M9", 65.000, 21.880],
    ["M9", 65.000, 25.880],
    ["M9", 65.000, 29.880],
    ["M9", 73.000, 121.880],
    ["M9", 73.000, 125.880],
    ["M9", 73.000, 129.880],
    ["M9", 65.000, 121.880],
    ["M9", 65.000, 125.880],
    ["M9", 65.000, 129.880],
    ["M9", 73.000, 221.880],
    ["M9", 73.000, 225.880],
    ["M9", 73.000, 229.880],
    ["M9", 65.000, 221.880],
    ["M9", 65.000, 225.880],
    ["M9", 65.000, 229.880],
    ["M9", 73.000, 321.880],
    ["M9", 73.000, 325.880],
    ["M9", 73.000, 329.880],
    ["M9", 65.000, 321.880],
    ["M9", 65.000, 325.880],
    ["M9", 65.000, 329.880],
    ["M9", 121.000, 71.880],
    ["M9", 121.000, 75.880],
    ["M9", 121.000, 79.880],
    ["M9", 113.000, 71.880],
    ["M9", 113.000, 75.880],
    ["M9", 113.000, 79.880],
    ["M9", 121.000, 171.880],
    ["M9", 121.000, 175.880],
    ["M9", 121.000, 179.880],
    ["M9", 113.000, 171.880],
    ["M9", 113.000, 175.880],
    ["M9", 113.000, 179.880],
    ["M9", 121.000, 271.880],
    ["M9", 121.000, 275.880],
    ["M9", 121.000, 279.880],
    ["M9", 113.000, 271.880],
    ["M9", 113.000, 275.880],
    ["M9", 113.000, 279.880],
    ["M9", 121.000, 371.880],
    ["M9", 121.000, 375.880],
    ["M9", 121.000, 379.880],
    ["M9", 113.000, 371.880],
    ["M9", 113.000, 375.880],
    ["M9", 113.000, 379.880],
    ["M9", 169.000, 21.880],
    ["M9", 169.000, 25.880],
    ["M9", 169.000, 29.880],
    ["M9", 161.000, 21.880],
    ["M9", 161.000, 25.880],
    ["M9", 161.000, 29.880],
    ["M9", 169.000, 121.880],
    ["M9", 169.000, 125.880],
    ["M9", 169.000, 129.880],
    ["M9", 161.000, 121.880],
    ["M9", 161.000, 125.880],
    ["M9", 161.000, 129.880],
    ["M9", 169.000, 221.880],
    ["M9", 169.000, 225.880],
    ["M9", 169.000, 229.880],
    ["M9", 161.000, 221.880],
    ["M9", 161.000, 225.880],
    ["M9", 161.000, 229.880],
    ["M9", 169.000, 321.880],
    ["M9", 169.000, 325.880],
    ["M9", 169.000, 329.880],
    ["M9", 161.000, 321.880],
    ["M9", 161.000, 325.880],
    ["M9", 161.000, 329.880],
    ["M9", 225.000, 71.880],
    ["M9", 225.000, 75.880],
    ["M9", 225.000, 79.880],
    ["M9", 217.000, 71.880],
    ["M9", 217.000, 75.880],
    ["M9", 217.000, 79.880],
    ["M9", 225.000, 171.880],
    ["M9", 225.000, 175.880],
    ["M9", 225.000, 179.880],
    ["M9", 217.000, 171.880],
    ["M9", 217.000, 175.880],
    ["M9", 217.000, 179.880],
    ["M9", 225.000, 271.880],
    ["M9", 225.000, 275.880],
    ["M9", 225.000, 279.880],
    ["M9", 217.000, 271.880],
    ["M9", 217.000, 275.880],
    ["M9", 217.000, 279.880],
    ["M9", 225.000, 371.880],
    ["M9", 225.000, 375.880],
    ["M9", 225.000, 379.880],
    ["M9", 217.000, 371.880],
    ["M9", 217.000, 375.880],
    ["M9", 217.000, 379.880],
    ["M9", 273.000, 21.880],
    ["M9", 273.000, 25.880],
    ["M9", 273.000, 29.880],
    ["M9", 265.000, 21.880],
    ["M9", 265.000, 25.880],
    ["M9", 265.000, 29.880],
    ["M9", 273.000, 121.880],
    ["M9", 273.000, 125.880],
    ["M9", 273.000, 129.880],
    ["M9", 265.000, 121.880],
    ["M9", 265.000, 125.880],
    ["M9", 265.000, 129.880],
    ["M9", 273.000, 221.880],
    ["M9", 273.000, 225.880],
    ["M9", 273.000, 229.880],
    ["M9", 265.000, 221.880],
    ["M9", 265.000, 225.880],
    ["M9", 265.000, 229.880],
    ["M9", 273.000, 321.880],
    ["M9", 273.000, 325.880],
    ["M9", 273.000, 329.880],
    ["M9", 265.000, 321.880],
    ["M9", 265.000, 325.880],
    ["M9", 265.000, 329.880],
    ["M9", 321.000, 71.880],
    ["M9", 321.000, 75.880],
    ["M9", 321.000, 79.880],
    ["M9", 313.000, 71.880],
    ["M9", 313.000, 75.880],
    ["M9", 313.000, 79.880],
    ["M9", 321.000, 171.880],
    ["M9", 321.000, 175.880],
    ["M9", 321.000, 179.880],
    ["M9", 313.000, 171.880],
    ["M9", 313.000, 175.880],
    ["M9", 313.000, 179.880],
    ["M9", 321.000, 271.880],
    ["M9", 321.000, 275.880],
    ["M9", 321.000, 279.880],
    ["M9", 313.000, 271.880],
    ["M9", 313.000, 275.880],
    ["M9", 313.000, 279.880],
    ["M9", 369.000, 21.880],
    ["M9", 369.000, 25.880],
    ["M9", 369.000, 29.880],
    ["M9", 361.000, 21.880],
    ["M9", 361.000, 25.880],
    ["M9", 361.000, 29.880],
    ["M9", 369.000, 121.880],
    ["M9", 369.000, 125.880],
    ["M9", 369.000, 129.880],
    ["M9", 361.000, 121.880],
    ["M9", 361.000, 125.880],
    ["M9", 361.000, 129.880],
    ["M9", 369.000, 221.880],
    ["M9", 369.000, 225.880],
    ["M9", 369.000, 229.880],
    ["M9", 361.000, 221.880],
    ["M9", 361.000, 225.880],
    ["M9", 361.000, 229.880],
    ["M9", 369.000, 321.880],
    ["M9", 369.000, 325.880],
    ["M9", 369.000, 329.880],
    ["M9", 361.000, 321.880],
    ["M9", 361.000, 325.880],
    ["M9", 361.000, 329.880],
    ["M9", 425.000, 71.880],
    ["M9", 425.000, 75.880],
    ["M9", 425.000, 79.880],
    ["M9", 417.000, 71.880],
    ["M9", 417.000, 75.880],
    ["M9", 417.000, 79.880],
    ["M9", 425.000, 171.880],
    ["M9", 425.000, 175.880],
    ["M9", 425.000, 179.880],
    ["M9", 417.000, 171.880],
    ["M9", 417.000, 175.880],
    ["M9", 417.000, 179.880],
    ["M9", 425.000, 271.880],
    ["M9", 425.000, 275.880],
    ["M9", 425.000, 279.880],
    ["M9", 417.000, 271.880],
    ["M9", 417.000, 275.880],
    ["M9", 417.000, 279.880],
    ["M9", 425.000, 371.880],
    ["M9", 425.000, 375.880],
    ["M9", 425.000, 379.880],
    ["M9", 417.000, 371.880],
    ["M9", 417.000, 375.880],
    ["M9", 417.000, 379.880],
    ["M9", 473.000, 21.880],
    ["M9", 473.000, 25.880],
    ["M9", 473.000, 29.880],
    ["M9", 465.000, 21.880],
    ["M9", 465.000, 25.880],
    ["M9", 465.000, 29.880],
    ["M9", 473.000, 121.880],
    ["M9", 473.000, 125.880],
    ["M9", 473.000, 129.880],
    ["M9", 465.000, 121.880],
    ["M9", 465.000, 125.880],
    ["M9", 465.000, 129.880],
    ["M9", 473.000, 221.880],
    ["M9", 473.000, 225.880],
    ["M9", 473.000, 229.880],
    ["M9", 465.000, 221.880],
    ["M9", 465.000, 225.880],
    ["M9", 465.000, 229.880],
    ["M9", 473.000, 321.880],
    ["M9", 473.000, 325.880],
    ["M9", 473.000, 329.880],
    ["M9", 465.000, 321.880],
    ["M9", 465.000, 325.880],
    ["M9", 465.000, 329.880],
    ["M9", 521.000, 71.880],
    ["M9", 521.000, 75.880],
    ["M9", 521.000, 79.880],
    ["M9", 513.000, 71.880],
    ["M9", 513.000, 75.880],
    ["M9", 513.000, 79.880],
    ["M9", 521.000, 171.880],
    ["M9", 521.000, 175.880],
    ["M9", 521.000, 179.880],
    ["M9", 513.000, 171.880],
    ["M9", 513.000, 175.880],
    ["M9", 513.000, 179.880],
    ["M9", 521.000, 271.880],
    ["M9", 521.000, 275.880],
    ["M9", 521.000, 279.880],
    ["M9", 513.000, 271.880],
    ["M9", 513.000, 275.880],
    ["M9", 513.000, 279.880],
    ["M9", 521.000, 371.880],
    ["M9", 521.000, 375.880],
    ["M9", 521.000, 379.880],
    ["M9", 513.000, 371.880],
    ["M9", 513.000, 375.880],
    ["M9", 513.000, 379.880],
    ["M9", 569.000, 21.880],
    ["M9", 569.000, 25.880],
    ["M9", 569.000, 29.880],
    ["M9", 561.000, 21.880],
    ["M9", 561.000, 25.880],
    ["M9", 561.000, 29.880],
    ["M9", 569.000, 121.880],
    ["M9", 569.000, 125.880],
    ["M9", 569.000, 129.880],
    ["M9", 561.000, 121.880],
    ["M9", 561.000, 125.880],
    ["M9", 561.000, 129.880],
    ["M9", 569.000, 221.880],
    ["M9", 569.000, 225.880],
    ["M9", 569.000, 229.880],
    ["M9", 561.000, 221.880],
    ["M9", 561.000, 225.880],
    ["M9", 561.000, 229.880],
    ["M9", 569.000, 321.880],
    ["M9", 569.000, 325.880],
    ["M9", 569.000, 329.880],
    ["M9", 561.000, 321.880],
    ["M9", 561.000, 325.880],
    ["M9", 561.000, 329.880],
    ["M9", 625.000, 71.880],
    ["M9", 625.000, 75.880],
    ["M9", 625.000, 79.880],
    ["M9", 617.000, 71.880],
    ["M9", 617.000, 75.880],
    ["M9", 617.000, 79.880],
    ["M9", 625.000, 171.880],
    ["M9", 625.000, 175.880],
    ["M9", 625.000, 179.880],
    ["M9", 617.000, 171.880],
    ["M9", 617.000, 175.880],
    ["M9", 617.000, 179.880],
    ["M9", 625.000, 271.880],
    ["M9", 625.000, 275.880],
    ["M9", 625.000, 279.880],
    ["M9", 617.000, 271.880],
    ["M9", 617.000, 275.880],
    ["M9", 617.000, 279.880],
    ["M9", 625.000, 371.880],
    ["M9", 625.000, 375.880],
    ["M9", 625.000, 379.880],
    ["M9", 617.000, 371.880],
    ["M9", 617.000, 375.880],
    ["M9", 617.000, 379.880]
]
