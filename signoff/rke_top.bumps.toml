# Bump feed points of the top, written by scripts/bump_sources.tcl from the
# top's power grid. Do not edit: make signoff/rke_top.bumps.toml writes it again.

[power]
sources.VDD = [
  ["M9", 23.898, 13.560],
  ["M9", 23.898, 17.560],
  ["M9", 23.898, 21.560],
  ["M9", 23.898, 25.560],
  ["M9", 21.198, 13.560],
  ["M9", 21.198, 17.560],
  ["M9", 21.198, 21.560],
  ["M9", 21.198, 25.560],
  ["M9", 18.498, 13.560],
  ["M9", 18.498, 17.560],
  ["M9", 18.498, 21.560],
  ["M9", 18.498, 25.560],
  ["M9", 23.898, 113.560],
  ["M9", 23.898, 117.560],
  ["M9", 23.898, 121.560],
  ["M9", 23.898, 125.560],
  ["M9", 21.198, 113.560],
  ["M9", 21.198, 117.560],
  ["M9", 21.198, 121.560],
  ["M9", 21.198, 125.560],
  ["M9", 18.498, 113.560],
  ["M9", 18.498, 117.560],
  ["M9", 18.498, 121.560],
  ["M9", 18.498, 125.560],
  ["M9", 23.898, 213.560],
  ["M9", 23.898, 217.560],
  ["M9", 23.898, 221.560],
  ["M9", 23.898, 225.560],
  ["M9", 21.198, 213.560],
  ["M9", 21.198, 217.560],
  ["M9", 21.198, 221.560],
  ["M9", 21.198, 225.560],
  ["M9", 18.498, 213.560],
  ["M9", 18.498, 217.560],
  ["M9", 18.498, 221.560],
  ["M9", 18.498, 225.560],
  ["M9", 23.898, 313.560],
  ["M9", 23.898, 317.560],
  ["M9", 23.898, 321.560],
  ["M9", 23.898, 325.560],
  ["M9", 21.198, 313.560],
  ["M9", 21.198, 317.560],
  ["M9", 21.198, 321.560],
  ["M9", 21.198, 325.560],
  ["M9", 18.498, 313.560],
  ["M9", 18.498, 317.560],
  ["M9", 18.498, 321.560],
  ["M9", 18.498, 325.560],
  ["M9", 73.898, 63.560],
  ["M9", 73.898, 67.560],
  ["M9", 73.898, 71.560],
  ["M9", 73.898, 75.560],
  ["M9", 71.198, 63.560],
  ["M9", 71.198, 67.560],
  ["M9", 71.198, 71.560],
  ["M9", 71.198, 75.560],
  ["M9", 68.498, 63.560],
  ["M9", 68.498, 67.560],
  ["M9", 68.498, 71.560],
  ["M9", 68.498, 75.560],
  ["M9", 73.898, 163.560],
  ["M9", 73.898, 167.560],
  ["M9", 73.898, 171.560],
  ["M9", 73.898, 175.560],
  ["M9", 71.198, 163.560],
  ["M9", 71.198, 167.560],
  ["M9", 71.198, 171.560],
  ["M9", 71.198, 175.560],
  ["M9", 68.498, 163.560],
  ["M9", 68.498, 167.560],
  ["M9", 68.498, 171.560],
  ["M9", 68.498, 175.560],
  ["M9", 73.898, 263.560],
  ["M9", 73.898, 267.560],
  ["M9", 73.898, 271.560],
  ["M9", 73.898, 275.560],
  ["M9", 71.198, 263.560],
  ["M9", 71.198, 267.560],
  ["M9", 71.198, 271.560],
  ["M9", 71.198, 275.560],
  ["M9", 68.498, 263.560],
  ["M9", 68.498, 267.560],
  ["M9", 68.498, 271.560],
  ["M9", 68.498, 275.560],
  ["M9", 123.898, 13.560],
  ["M9", 123.898, 17.560],
  ["M9", 123.898, 21.560],
  ["M9", 123.898, 25.560],
  ["M9", 121.198, 13.560],
  ["M9", 121.198, 17.560],
  ["M9", 121.198, 21.560],
  ["M9", 121.198, 25.560],
  ["M9", 118.498, 13.560],
  ["M9", 118.498, 17.560],
  ["M9", 118.498, 21.560],
  ["M9", 118.498, 25.560],
  ["M9", 123.898, 113.560],
  ["M9", 123.898, 117.560],
  ["M9", 123.898, 121.560],
  ["M9", 123.898, 125.560],
  ["M9", 121.198, 113.560],
  ["M9", 121.198, 117.560],
  ["M9", 121.198, 121.560],
  ["M9", 121.198, 125.560],
  ["M9", 118.498, 113.560],
  ["M9", 118.498, 117.560],
  ["M9", 118.498, 121.560],
  ["M9", 118.498, 125.560],
  ["M9", 123.898, 213.560],
  ["M9", 123.898, 217.560],
  ["M9", 123.898, 221.560],
  ["M9", 123.898, 225.560],
  ["M9", 121.198, 213.560],
  ["M9", 121.198, 217.560],
  ["M9", 121.198, 221.560],
  ["M9", 121.198, 225.560],
  ["M9", 118.498, 213.560],
  ["M9", 118.498, 217.560],
  ["M9", 118.498, 221.560],
  ["M9", 118.498, 225.560],
  ["M9", 123.898, 313.560],
  ["M9", 123.898, 317.560],
  ["M9", 123.898, 321.560],
  ["M9", 123.898, 325.560],
  ["M9", 121.198, 313.560],
  ["M9", 121.198, 317.560],
  ["M9", 121.198, 321.560],
  ["M9", 121.198, 325.560],
  ["M9", 118.498, 313.560],
  ["M9", 118.498, 317.560],
  ["M9", 118.498, 321.560],
  ["M9", 118.498, 325.560],
  ["M9", 173.898, 63.560],
  ["M9", 173.898, 67.560],
  ["M9", 173.898, 71.560],
  ["M9", 173.898, 75.560],
  ["M9", 171.198, 63.560],
  ["M9", 171.198, 67.560],
  ["M9", 171.198, 71.560],
  ["M9", 171.198, 75.560],
  ["M9", 168.498, 63.560],
  ["M9", 168.498, 67.560],
  ["M9", 168.498, 71.560],
  ["M9", 168.498, 75.560],
  ["M9", 173.898, 163.560],
  ["M9", 173.898, 167.560],
  ["M9", 173.898, 171.560],
  ["M9", 173.898, 175.560],
  ["M9", 171.198, 163.560],
  ["M9", 171.198, 167.560],
  ["M9", 171.198, 171.560],
  ["M9", 171.198, 175.560],
  ["M9", 168.498, 163.560],
  ["M9", 168.498, 167.560],
  ["M9", 168.498, 171.560],
  ["M9", 168.498, 175.560],
  ["M9", 173.898, 263.560],
  ["M9", 173.898, 267.560],
  ["M9", 173.898, 271.560],
  ["M9", 173.898, 275.560],
  ["M9", 171.198, 263.560],
  ["M9", 171.198, 267.560],
  ["M9", 171.198, 271.560],
  ["M9", 171.198, 275.560],
  ["M9", 168.498, 263.560],
  ["M9", 168.498, 267.560],
  ["M9", 168.498, 271.560],
  ["M9", 168.498, 275.560],
  ["M9", 223.898, 13.560],
  ["M9", 223.898, 17.560],
  ["M9", 223.898, 21.560],
  ["M9", 223.898, 25.560],
  ["M9", 221.198, 13.560],
  ["M9", 221.198, 17.560],
  ["M9", 221.198, 21.560],
  ["M9", 221.198, 25.560],
  ["M9", 218.498, 13.560],
  ["M9", 218.498, 17.560],
  ["M9", 218.498, 21.560],
  ["M9", 218.498, 25.560],
  ["M9", 223.898, 113.560],
  ["M9", 223.898, 117.560],
  ["M9", 223.898, 121.560],
  ["M9", 223.898, 125.560],
  ["M9", 221.198, 113.560],
  ["M9", 221.198, 117.560],
  ["M9", 221.198, 121.560],
  ["M9", 221.198, 125.560],
  ["M9", 218.498, 113.560],
  ["M9", 218.498, 117.560],
  ["M9", 218.498, 121.560],
  ["M9", 218.498, 125.560],
  ["M9", 223.898, 213.560],
  ["M9", 223.898, 217.560],
  ["M9", 223.898, 221.560],
  ["M9", 223.898, 225.560],
  ["M9", 221.198, 213.560],
  ["M9", 221.198, 217.560],
  ["M9", 221.198, 221.560],
  ["M9", 221.198, 225.560],
  ["M9", 218.498, 213.560],
  ["M9", 218.498, 217.560],
  ["M9", 218.498, 221.560],
  ["M9", 218.498, 225.560],
  ["M9", 223.898, 313.560],
  ["M9", 223.898, 317.560],
  ["M9", 223.898, 321.560],
  ["M9", 223.898, 325.560],
  ["M9", 221.198, 313.560],
  ["M9", 221.198, 317.560],
  ["M9", 221.198, 321.560],
  ["M9", 221.198, 325.560],
  ["M9", 218.498, 313.560],
  ["M9", 218.498, 317.560],
  ["M9", 218.498, 321.560],
  ["M9", 218.498, 325.560],
  ["M9", 273.898, 63.560],
  ["M9", 273.898, 67.560],
  ["M9", 273.898, 71.560],
  ["M9", 273.898, 75.560],
  ["M9", 271.198, 63.560],
  ["M9", 271.198, 67.560],
  ["M9", 271.198, 71.560],
  ["M9", 271.198, 75.560],
  ["M9", 268.498, 63.560],
  ["M9", 268.498, 67.560],
  ["M9", 268.498, 71.560],
  ["M9", 268.498, 75.560],
  ["M9", 273.898, 163.560],
  ["M9", 273.898, 167.560],
  ["M9", 273.898, 171.560],
  ["M9", 273.898, 175.560],
  ["M9", 271.198, 163.560],
  ["M9", 271.198, 167.560],
  ["M9", 271.198, 171.560],
  ["M9", 271.198, 175.560],
  ["M9", 268.498, 163.560],
  ["M9", 268.498, 167.560],
  ["M9", 268.498, 171.560],
  ["M9", 268.498, 175.560],
  ["M9", 273.898, 263.560],
  ["M9", 273.898, 267.560],
  ["M9", 273.898, 271.560],
  ["M9", 273.898, 275.560],
  ["M9", 271.198, 263.560],
  ["M9", 271.198, 267.560],
  ["M9", 271.198, 271.560],
  ["M9", 271.198, 275.560],
  ["M9", 268.498, 263.560],
  ["M9", 268.498, 267.560],
  ["M9", 268.498, 271.560],
  ["M9", 268.498, 275.560],
  ["M9", 323.898, 13.560],
  ["M9", 323.898, 17.560],
  ["M9", 323.898, 21.560],
  ["M9", 323.898, 25.560],
  ["M9", 321.198, 13.560],
  ["M9", 321.198, 17.560],
  ["M9", 321.198, 21.560],
  ["M9", 321.198, 25.560],
  ["M9", 318.498, 13.560],
  ["M9", 318.498, 17.560],
  ["M9", 318.498, 21.560],
  ["M9", 318.498, 25.560],
  ["M9", 323.898, 113.560],
  ["M9", 323.898, 117.560],
  ["M9", 323.898, 121.560],
  ["M9", 323.898, 125.560],
  ["M9", 321.198, 113.560],
  ["M9", 321.198, 117.560],
  ["M9", 321.198, 121.560],
  ["M9", 321.198, 125.560],
  ["M9", 318.498, 113.560],
  ["M9", 318.498, 117.560],
  ["M9", 318.498, 121.560],
  ["M9", 318.498, 125.560],
  ["M9", 323.898, 213.560],
  ["M9", 323.898, 217.560],
  ["M9", 323.898, 221.560],
  ["M9", 323.898, 225.560],
  ["M9", 321.198, 213.560],
  ["M9", 321.198, 217.560],
  ["M9", 321.198, 221.560],
  ["M9", 321.198, 225.560],
  ["M9", 318.498, 213.560],
  ["M9", 318.498, 217.560],
  ["M9", 318.498, 221.560],
  ["M9", 318.498, 225.560],
  ["M9", 323.898, 313.560],
  ["M9", 323.898, 317.560],
  ["M9", 323.898, 321.560],
  ["M9", 323.898, 325.560],
  ["M9", 321.198, 313.560],
  ["M9", 321.198, 317.560],
  ["M9", 321.198, 321.560],
  ["M9", 321.198, 325.560],
  ["M9", 318.498, 313.560],
  ["M9", 318.498, 317.560],
  ["M9", 318.498, 321.560],
  ["M9", 318.498, 325.560],
  ["M9", 373.898, 63.560],
  ["M9", 373.898, 67.560],
  ["M9", 373.898, 71.560],
  ["M9", 373.898, 75.560],
  ["M9", 371.198, 63.560],
  ["M9", 371.198, 67.560],
  ["M9", 371.198, 71.560],
  ["M9", 371.198, 75.560],
  ["M9", 368.498, 63.560],
  ["M9", 368.498, 67.560],
  ["M9", 368.498, 71.560],
  ["M9", 368.498, 75.560],
  ["M9", 373.898, 163.560],
  ["M9", 373.898, 167.560],
  ["M9", 373.898, 171.560],
  ["M9", 373.898, 175.560],
  ["M9", 371.198, 163.560],
  ["M9", 371.198, 167.560],
  ["M9", 371.198, 171.560],
  ["M9", 371.198, 175.560],
  ["M9", 368.498, 163.560],
  ["M9", 368.498, 167.560],
  ["M9", 368.498, 171.560],
  ["M9", 368.498, 175.560],
  ["M9", 373.898, 263.560],
  ["M9", 373.898, 267.560],
  ["M9", 373.898, 271.560],
  ["M9", 373.898, 275.560],
  ["M9", 371.198, 263.560],
  ["M9", 371.198, 267.560],
  ["M9", 371.198, 271.560],
  ["M9", 371.198, 275.560],
  ["M9", 368.498, 263.560],
  ["M9", 368.498, 267.560],
  ["M9", 368.498, 271.560],
  ["M9", 368.498, 275.560],
  ["M9", 423.898, 13.560],
  ["M9", 423.898, 17.560],
  ["M9", 423.898, 21.560],
  ["M9", 423.898, 25.560],
  ["M9", 421.198, 13.560],
  ["M9", 421.198, 17.560],
  ["M9", 421.198, 21.560],
  ["M9", 421.198, 25.560],
  ["M9", 418.498, 13.560],
  ["M9", 418.498, 17.560],
  ["M9", 418.498, 21.560],
  ["M9", 418.498, 25.560],
  ["M9", 423.898, 113.560],
  ["M9", 423.898, 117.560],
  ["M9", 423.898, 121.560],
  ["M9", 423.898, 125.560],
  ["M9", 421.198, 113.560],
  ["M9", 421.198, 117.560],
  ["M9", 421.198, 121.560],
  ["M9", 421.198, 125.560],
  ["M9", 418.498, 113.560],
  ["M9", 418.498, 117.560],
  ["M9", 418.498, 121.560],
  ["M9", 418.498, 125.560],
  ["M9", 423.898, 213.560],
  ["M9", 423.898, 217.560],
  ["M9", 423.898, 221.560],
  ["M9", 423.898, 225.560],
  ["M9", 421.198, 213.560],
  ["M9", 421.198, 217.560],
  ["M9", 421.198, 221.560],
  ["M9", 421.198, 225.560],
  ["M9", 418.498, 213.560],
  ["M9", 418.498, 217.560],
  ["M9", 418.498, 221.560],
  ["M9", 418.498, 225.560],
  ["M9", 423.898, 313.560],
  ["M9", 423.898, 317.560],
  ["M9", 423.898, 321.560],
  ["M9", 423.898, 325.560],
  ["M9", 421.198, 313.560],
  ["M9", 421.198, 317.560],
  ["M9", 421.198, 321.560],
  ["M9", 421.198, 325.560],
  ["M9", 418.498, 313.560],
  ["M9", 418.498, 317.560],
  ["M9", 418.498, 321.560],
  ["M9", 418.498, 325.560],
  ["M9", 473.898, 63.560],
  ["M9", 473.898, 67.560],
  ["M9", 473.898, 71.560],
  ["M9", 473.898, 75.560],
  ["M9", 471.198, 63.560],
  ["M9", 471.198, 67.560],
  ["M9", 471.198, 71.560],
  ["M9", 471.198, 75.560],
  ["M9", 468.498, 63.560],
  ["M9", 468.498, 67.560],
  ["M9", 468.498, 71.560],
  ["M9", 468.498, 75.560],
  ["M9", 473.898, 163.560],
  ["M9", 473.898, 167.560],
  ["M9", 473.898, 171.560],
  ["M9", 473.898, 175.560],
  ["M9", 471.198, 163.560],
  ["M9", 471.198, 167.560],
  ["M9", 471.198, 171.560],
  ["M9", 471.198, 175.560],
  ["M9", 468.498, 163.560],
  ["M9", 468.498, 167.560],
  ["M9", 468.498, 171.560],
  ["M9", 468.498, 175.560],
  ["M9", 473.898, 263.560],
  ["M9", 473.898, 267.560],
  ["M9", 473.898, 271.560],
  ["M9", 473.898, 275.560],
  ["M9", 471.198, 263.560],
  ["M9", 471.198, 267.560],
  ["M9", 471.198, 271.560],
  ["M9", 471.198, 275.560],
  ["M9", 468.498, 263.560],
  ["M9", 468.498, 267.560],
  ["M9", 468.498, 271.560],
  ["M9", 468.498, 275.560],
  ["M9", 523.898, 13.560],
  ["M9", 523.898, 17.560],
  ["M9", 523.898, 21.560],
  ["M9", 523.898, 25.560],
  ["M9", 521.198, 13.560],
  ["M9", 521.198, 17.560],
  ["M9", 521.198, 21.560],
  ["M9", 521.198, 25.560],
  ["M9", 518.498, 13.560],
  ["M9", 518.498, 17.560],
  ["M9", 518.498, 21.560],
  ["M9", 518.498, 25.560],
  ["M9", 523.898, 113.560],
  ["M9", 523.898, 117.560],
  ["M9", 523.898, 121.560],
  ["M9", 523.898, 125.560],
  ["M9", 521.198, 113.560],
  ["M9", 521.198, 117.560],
  ["M9", 521.198, 121.560],
  ["M9", 521.198, 125.560],
  ["M9", 518.498, 113.560],
  ["M9", 518.498, 117.560],
  ["M9", 518.498, 121.560],
  ["M9", 518.498, 125.560],
  ["M9", 523.898, 213.560],
  ["M9", 523.898, 217.560],
  ["M9", 523.898, 221.560],
  ["M9", 523.898, 225.560],
  ["M9", 521.198, 213.560],
  ["M9", 521.198, 217.560],
  ["M9", 521.198, 221.560],
  ["M9", 521.198, 225.560],
  ["M9", 518.498, 213.560],
  ["M9", 518.498, 217.560],
  ["M9", 518.498, 221.560],
  ["M9", 518.498, 225.560],
  ["M9", 523.898, 313.560],
  ["M9", 523.898, 317.560],
  ["M9", 523.898, 321.560],
  ["M9", 523.898, 325.560],
  ["M9", 521.198, 313.560],
  ["M9", 521.198, 317.560],
  ["M9", 521.198, 321.560],
  ["M9", 521.198, 325.560],
  ["M9", 518.498, 313.560],
  ["M9", 518.498, 317.560],
  ["M9", 518.498, 321.560],
  ["M9", 518.498, 325.560],
  ["M9", 573.898, 63.560],
  ["M9", 573.898, 67.560],
  ["M9", 573.898, 71.560],
  ["M9", 573.898, 75.560],
  ["M9", 571.198, 63.560],
  ["M9", 571.198, 67.560],
  ["M9", 571.198, 71.560],
  ["M9", 571.198, 75.560],
  ["M9", 568.498, 63.560],
  ["M9", 568.498, 67.560],
  ["M9", 568.498, 71.560],
  ["M9", 568.498, 75.560],
  ["M9", 573.898, 163.560],
  ["M9", 573.898, 167.560],
  ["M9", 573.898, 171.560],
  ["M9", 573.898, 175.560],
  ["M9", 571.198, 163.560],
  ["M9", 571.198, 167.560],
  ["M9", 571.198, 171.560],
  ["M9", 571.198, 175.560],
  ["M9", 568.498, 163.560],
  ["M9", 568.498, 167.560],
  ["M9", 568.498, 171.560],
  ["M9", 568.498, 175.560],
  ["M9", 573.898, 263.560],
  ["M9", 573.898, 267.560],
  ["M9", 573.898, 271.560],
  ["M9", 573.898, 275.560],
  ["M9", 571.198, 263.560],
  ["M9", 571.198, 267.560],
  ["M9", 571.198, 271.560],
  ["M9", 571.198, 275.560],
  ["M9", 568.498, 263.560],
  ["M9", 568.498, 267.560],
  ["M9", 568.498, 271.560],
  ["M9", 568.498, 275.560],
  ["M9", 623.898, 13.560],
  ["M9", 623.898, 17.560],
  ["M9", 623.898, 21.560],
  ["M9", 623.898, 25.560],
  ["M9", 621.198, 13.560],
  ["M9", 621.198, 17.560],
  ["M9", 621.198, 21.560],
  ["M9", 621.198, 25.560],
  ["M9", 618.498, 13.560],
  ["M9", 618.498, 17.560],
  ["M9", 618.498, 21.560],
  ["M9", 618.498, 25.560],
  ["M9", 623.898, 113.560],
  ["M9", 623.898, 117.560],
  ["M9", 623.898, 121.560],
  ["M9", 623.898, 125.560],
  ["M9", 621.198, 113.560],
  ["M9", 621.198, 117.560],
  ["M9", 621.198, 121.560],
  ["M9", 621.198, 125.560],
  ["M9", 618.498, 113.560],
  ["M9", 618.498, 117.560],
  ["M9", 618.498, 121.560],
  ["M9", 618.498, 125.560],
  ["M9", 623.898, 213.560],
  ["M9", 623.898, 217.560],
  ["M9", 623.898, 221.560],
  ["M9", 623.898, 225.560],
  ["M9", 621.198, 213.560],
  ["M9", 621.198, 217.560],
  ["M9", 621.198, 221.560],
  ["M9", 621.198, 225.560],
  ["M9", 618.498, 213.560],
  ["M9", 618.498, 217.560],
  ["M9", 618.498, 221.560],
  ["M9", 618.498, 225.560],
  ["M9", 623.898, 313.560],
  ["M9", 623.898, 317.560],
  ["M9", 623.898, 321.560],
  ["M9", 623.898, 325.560],
  ["M9", 621.198, 313.560],
  ["M9", 621.198, 317.560],
  ["M9", 621.198, 321.560],
  ["M9", 621.198, 325.560],
  ["M9", 618.498, 313.560],
  ["M9", 618.498, 317.560],
  ["M9", 618.498, 321.560],
  ["M9", 618.498, 325.560],
  ["M9", 673.898, 63.560],
  ["M9", 673.898, 67.560],
  ["M9", 673.898, 71.560],
  ["M9", 673.898, 75.560],
  ["M9", 671.198, 63.560],
  ["M9", 671.198, 67.560],
  ["M9", 671.198, 71.560],
  ["M9", 671.198, 75.560],
  ["M9", 668.498, 63.560],
  ["M9", 668.498, 67.560],
  ["M9", 668.498, 71.560],
  ["M9", 668.498, 75.560],
  ["M9", 673.898, 163.560],
  ["M9", 673.898, 167.560],
  ["M9", 673.898, 171.560],
  ["M9", 673.898, 175.560],
  ["M9", 671.198, 163.560],
  ["M9", 671.198, 167.560],
  ["M9", 671.198, 171.560],
  ["M9", 671.198, 175.560],
  ["M9", 668.498, 163.560],
  ["M9", 668.498, 167.560],
  ["M9", 668.498, 171.560],
  ["M9", 668.498, 175.560],
  ["M9", 673.898, 263.560],
  ["M9", 673.898, 267.560],
  ["M9", 673.898, 271.560],
  ["M9", 673.898, 275.560],
  ["M9", 671.198, 263.560],
  ["M9", 671.198, 267.560],
  ["M9", 671.198, 271.560],
  ["M9", 671.198, 275.560],
  ["M9", 668.498, 263.560],
  ["M9", 668.498, 267.560],
  ["M9", 668.498, 271.560],
  ["M9", 668.498, 275.560],
  ["M9", 723.898, 13.560],
  ["M9", 723.898, 17.560],
  ["M9", 723.898, 21.560],
  ["M9", 723.898, 25.560],
  ["M9", 721.198, 13.560],
  ["M9", 721.198, 17.560],
  ["M9", 721.198, 21.560],
  ["M9", 721.198, 25.560],
  ["M9", 718.498, 13.560],
  ["M9", 718.498, 17.560],
  ["M9", 718.498, 21.560],
  ["M9", 718.498, 25.560],
  ["M9", 723.898, 113.560],
  ["M9", 723.898, 117.560],
  ["M9", 723.898, 121.560],
  ["M9", 723.898, 125.560],
  ["M9", 721.198, 113.560],
  ["M9", 721.198, 117.560],
  ["M9", 721.198, 121.560],
  ["M9", 721.198, 125.560],
  ["M9", 718.498, 113.560],
  ["M9", 718.498, 117.560],
  ["M9", 718.498, 121.560],
  ["M9", 718.498, 125.560],
  ["M9", 723.898, 213.560],
  ["M9", 723.898, 217.560],
  ["M9", 723.898, 221.560],
  ["M9", 723.898, 225.560],
  ["M9", 721.198, 213.560],
  ["M9", 721.198, 217.560],
  ["M9", 721.198, 221.560],
  ["M9", 721.198, 225.560],
  ["M9", 718.498, 213.560],
  ["M9", 718.498, 217.560],
  ["M9", 718.498, 221.560],
  ["M9", 718.498, 225.560],
  ["M9", 723.898, 313.560],
  ["M9", 723.898, 317.560],
  ["M9", 723.898, 321.560],
  ["M9", 723.898, 325.560],
  ["M9", 721.198, 313.560],
  ["M9", 721.198, 317.560],
  ["M9", 721.198, 321.560],
  ["M9", 721.198, 325.560],
  ["M9", 718.498, 313.560],
  ["M9", 718.498, 317.560],
  ["M9", 718.498, 321.560],
  ["M9", 718.498, 325.560],
  ["M9", 773.898, 63.560],
  ["M9", 773.898, 67.560],
  ["M9", 773.898, 71.560],
  ["M9", 773.898, 75.560],
  ["M9", 771.198, 63.560],
  ["M9", 771.198, 67.560],
  ["M9", 771.198, 71.560],
  ["M9", 771.198, 75.560],
  ["M9", 768.498, 63.560],
  ["M9", 768.498, 67.560],
  ["M9", 768.498, 71.560],
  ["M9", 768.498, 75.560],
  ["M9", 773.898, 163.560],
  ["M9", 773.898, 167.560],
  ["M9", 773.898, 171.560],
  ["M9", 773.898, 175.560],
  ["M9", 771.198, 163.560],
  ["M9", 771.198, 167.560],
  ["M9", 771.198, 171.560],
  ["M9", 771.198, 175.560],
  ["M9", 768.498, 163.560],
  ["M9", 768.498, 167.560],
  ["M9", 768.498, 171.560],
  ["M9", 768.498, 175.560],
  ["M9", 773.898, 263.560],
  ["M9", 773.898, 267.560],
  ["M9", 773.898, 271.560],
  ["M9", 773.898, 275.560],
  ["M9", 771.198, 263.560],
  ["M9", 771.198, 267.560],
  ["M9", 771.198, 271.560],
  ["M9", 771.198, 275.560],
  ["M9", 768.498, 263.560],
  ["M9", 768.498, 267.560],
  ["M9", 768.498, 271.560],
  ["M9", 768.498, 275.560],
]
sources.VSS = [
  ["M9", 31.998, 63.560],
  ["M9", 31.998, 67.560],
  ["M9", 31.998, 71.560],
  ["M9", 31.998, 75.560],
  ["M9", 29.298, 63.560],
  ["M9", 29.298, 67.560],
  ["M9", 29.298, 71.560],
  ["M9", 29.298, 75.560],
  ["M9", 26.598, 63.560],
  ["M9", 26.598, 67.560],
  ["M9", 26.598, 71.560],
  ["M9", 26.598, 75.560],
  ["M9", 31.998, 163.560],
  ["M9", 31.998, 167.560],
  ["M9", 31.998, 171.560],
  ["M9", 31.998, 175.560],
  ["M9", 29.298, 163.560],
  ["M9", 29.298, 167.560],
  ["M9", 29.298, 171.560],
  ["M9", 29.298, 175.560],
  ["M9", 26.598, 163.560],
  ["M9", 26.598, 167.560],
  ["M9", 26.598, 171.560],
  ["M9", 26.598, 175.560],
  ["M9", 31.998, 263.560],
  ["M9", 31.998, 267.560],
  ["M9", 31.998, 271.560],
  ["M9", 31.998, 275.560],
  ["M9", 29.298, 263.560],
  ["M9", 29.298, 267.560],
  ["M9", 29.298, 271.560],
  ["M9", 29.298, 275.560],
  ["M9", 26.598, 263.560],
  ["M9", 26.598, 267.560],
  ["M9", 26.598, 271.560],
  ["M9", 26.598, 275.560],
  ["M9", 81.998, 13.560],
  ["M9", 81.998, 17.560],
  ["M9", 81.998, 21.560],
  ["M9", 81.998, 25.560],
  ["M9", 79.298, 13.560],
  ["M9", 79.298, 17.560],
  ["M9", 79.298, 21.560],
  ["M9", 79.298, 25.560],
  ["M9", 76.598, 13.560],
  ["M9", 76.598, 17.560],
  ["M9", 76.598, 21.560],
  ["M9", 76.598, 25.560],
  ["M9", 81.998, 113.560],
  ["M9", 81.998, 117.560],
  ["M9", 81.998, 121.560],
  ["M9", 81.998, 125.560],
  ["M9", 79.298, 113.560],
  ["M9", 79.298, 117.560],
  ["M9", 79.298, 121.560],
  ["M9", 79.298, 125.560],
  ["M9", 76.598, 113.560],
  ["M9", 76.598, 117.560],
  ["M9", 76.598, 121.560],
  ["M9", 76.598, 125.560],
  ["M9", 81.998, 213.560],
  ["M9", 81.998, 217.560],
  ["M9", 81.998, 221.560],
  ["M9", 81.998, 225.560],
  ["M9", 79.298, 213.560],
  ["M9", 79.298, 217.560],
  ["M9", 79.298, 221.560],
  ["M9", 79.298, 225.560],
  ["M9", 76.598, 213.560],
  ["M9", 76.598, 217.560],
  ["M9", 76.598, 221.560],
  ["M9", 76.598, 225.560],
  ["M9", 81.998, 313.560],
  ["M9", 81.998, 317.560],
  ["M9", 81.998, 321.560],
  ["M9", 81.998, 325.560],
  ["M9", 79.298, 313.560],
  ["M9", 79.298, 317.560],
  ["M9", 79.298, 321.560],
  ["M9", 79.298, 325.560],
  ["M9", 76.598, 313.560],
  ["M9", 76.598, 317.560],
  ["M9", 76.598, 321.560],
  ["M9", 76.598, 325.560],
  ["M9", 131.998, 63.560],
  ["M9", 131.998, 67.560],
  ["M9", 131.998, 71.560],
  ["M9", 131.998, 75.560],
  ["M9", 129.298, 63.560],
  ["M9", 129.298, 67.560],
  ["M9", 129.298, 71.560],
  ["M9", 129.298, 75.560],
  ["M9", 126.598, 63.560],
  ["M9", 126.598, 67.560],
  ["M9", 126.598, 71.560],
  ["M9", 126.598, 75.560],
  ["M9", 131.998, 163.560],
  ["M9", 131.998, 167.560],
  ["M9", 131.998, 171.560],
  ["M9", 131.998, 175.560],
  ["M9", 129.298, 163.560],
  ["M9", 129.298, 167.560],
  ["M9", 129.298, 171.560],
  ["M9", 129.298, 175.560],
  ["M9", 126.598, 163.560],
  ["M9", 126.598, 167.560],
  ["M9", 126.598, 171.560],
  ["M9", 126.598, 175.560],
  ["M9", 131.998, 263.560],
  ["M9", 131.998, 267.560],
  ["M9", 131.998, 271.560],
  ["M9", 131.998, 275.560],
  ["M9", 129.298, 263.560],
  ["M9", 129.298, 267.560],
  ["M9", 129.298, 271.560],
  ["M9", 129.298, 275.560],
  ["M9", 126.598, 263.560],
  ["M9", 126.598, 267.560],
  ["M9", 126.598, 271.560],
  ["M9", 126.598, 275.560],
  ["M9", 181.998, 13.560],
  ["M9", 181.998, 17.560],
  ["M9", 181.998, 21.560],
  ["M9", 181.998, 25.560],
  ["M9", 179.298, 13.560],
  ["M9", 179.298, 17.560],
  ["M9", 179.298, 21.560],
  ["M9", 179.298, 25.560],
  ["M9", 176.598, 13.560],
  ["M9", 176.598, 17.560],
  ["M9", 176.598, 21.560],
  ["M9", 176.598, 25.560],
  ["M9", 181.998, 113.560],
  ["M9", 181.998, 117.560],
  ["M9", 181.998, 121.560],
  ["M9", 181.998, 125.560],
  ["M9", 179.298, 113.560],
  ["M9", 179.298, 117.560],
  ["M9", 179.298, 121.560],
  ["M9", 179.298, 125.560],
  ["M9", 176.598, 113.560],
  ["M9", 176.598, 117.560],
  ["M9", 176.598, 121.560],
  ["M9", 176.598, 125.560],
  ["M9", 181.998, 213.560],
  ["M9", 181.998, 217.560],
  ["M9", 181.998, 221.560],
  ["M9", 181.998, 225.560],
  ["M9", 179.298, 213.560],
  ["M9", 179.298, 217.560],
  ["M9", 179.298, 221.560],
  ["M9", 179.298, 225.560],
  ["M9", 176.598, 213.560],
  ["M9", 176.598, 217.560],
  ["M9", 176.598, 221.560],
  ["M9", 176.598, 225.560],
  ["M9", 181.998, 313.560],
  ["M9", 181.998, 317.560],
  ["M9", 181.998, 321.560],
  ["M9", 181.998, 325.560],
  ["M9", 179.298, 313.560],
  ["M9", 179.298, 317.560],
  ["M9", 179.298, 321.560],
  ["M9", 179.298, 325.560],
  ["M9", 176.598, 313.560],
  ["M9", 176.598, 317.560],
  ["M9", 176.598, 321.560],
  ["M9", 176.598, 325.560],
  ["M9", 231.998, 63.560],
  ["M9", 231.998, 67.560],
  ["M9", 231.998, 71.560],
  ["M9", 231.998, 75.560],
  ["M9", 229.298, 63.560],
  ["M9", 229.298, 67.560],
  ["M9", 229.298, 71.560],
  ["M9", 229.298, 75.560],
  ["M9", 226.598, 63.560],
  ["M9", 226.598, 67.560],
  ["M9", 226.598, 71.560],
  ["M9", 226.598, 75.560],
  ["M9", 231.998, 163.560],
  ["M9", 231.998, 167.560],
  ["M9", 231.998, 171.560],
  ["M9", 231.998, 175.560],
  ["M9", 229.298, 163.560],
  ["M9", 229.298, 167.560],
  ["M9", 229.298, 171.560],
  ["M9", 229.298, 175.560],
  ["M9", 226.598, 163.560],
  ["M9", 226.598, 167.560],
  ["M9", 226.598, 171.560],
  ["M9", 226.598, 175.560],
  ["M9", 231.998, 263.560],
  ["M9", 231.998, 267.560],
  ["M9", 231.998, 271.560],
  ["M9", 231.998, 275.560],
  ["M9", 229.298, 263.560],
  ["M9", 229.298, 267.560],
  ["M9", 229.298, 271.560],
  ["M9", 229.298, 275.560],
  ["M9", 226.598, 263.560],
  ["M9", 226.598, 267.560],
  ["M9", 226.598, 271.560],
  ["M9", 226.598, 275.560],
  ["M9", 281.998, 13.560],
  ["M9", 281.998, 17.560],
  ["M9", 281.998, 21.560],
  ["M9", 281.998, 25.560],
  ["M9", 279.298, 13.560],
  ["M9", 279.298, 17.560],
  ["M9", 279.298, 21.560],
  ["M9", 279.298, 25.560],
  ["M9", 276.598, 13.560],
  ["M9", 276.598, 17.560],
  ["M9", 276.598, 21.560],
  ["M9", 276.598, 25.560],
  ["M9", 281.998, 113.560],
  ["M9", 281.998, 117.560],
  ["M9", 281.998, 121.560],
  ["M9", 281.998, 125.560],
  ["M9", 279.298, 113.560],
  ["M9", 279.298, 117.560],
  ["M9", 279.298, 121.560],
  ["M9", 279.298, 125.560],
  ["M9", 276.598, 113.560],
  ["M9", 276.598, 117.560],
  ["M9", 276.598, 121.560],
  ["M9", 276.598, 125.560],
  ["M9", 281.998, 213.560],
  ["M9", 281.998, 217.560],
  ["M9", 281.998, 221.560],
  ["M9", 281.998, 225.560],
  ["M9", 279.298, 213.560],
  ["M9", 279.298, 217.560],
  ["M9", 279.298, 221.560],
  ["M9", 279.298, 225.560],
  ["M9", 276.598, 213.560],
  ["M9", 276.598, 217.560],
  ["M9", 276.598, 221.560],
  ["M9", 276.598, 225.560],
  ["M9", 281.998, 313.560],
  ["M9", 281.998, 317.560],
  ["M9", 281.998, 321.560],
  ["M9", 281.998, 325.560],
  ["M9", 279.298, 313.560],
  ["M9", 279.298, 317.560],
  ["M9", 279.298, 321.560],
  ["M9", 279.298, 325.560],
  ["M9", 276.598, 313.560],
  ["M9", 276.598, 317.560],
  ["M9", 276.598, 321.560],
  ["M9", 276.598, 325.560],
  ["M9", 331.998, 63.560],
  ["M9", 331.998, 67.560],
  ["M9", 331.998, 71.560],
  ["M9", 331.998, 75.560],
  ["M9", 329.298, 63.560],
  ["M9", 329.298, 67.560],
  ["M9", 329.298, 71.560],
  ["M9", 329.298, 75.560],
  ["M9", 326.598, 63.560],
  ["M9", 326.598, 67.560],
  ["M9", 326.598, 71.560],
  ["M9", 326.598, 75.560],
  ["M9", 331.998, 163.560],
  ["M9", 331.998, 167.560],
  ["M9", 331.998, 171.560],
  ["M9", 331.998, 175.560],
  ["M9", 329.298, 163.560],
  ["M9", 329.298, 167.560],
  ["M9", 329.298, 171.560],
  ["M9", 329.298, 175.560],
  ["M9", 326.598, 163.560],
  ["M9", 326.598, 167.560],
  ["M9", 326.598, 171.560],
  ["M9", 326.598, 175.560],
  ["M9", 331.998, 263.560],
  ["M9", 331.998, 267.560],
  ["M9", 331.998, 271.560],
  ["M9", 331.998, 275.560],
  ["M9", 329.298, 263.560],
  ["M9", 329.298, 267.560],
  ["M9", 329.298, 271.560],
  ["M9", 329.298, 275.560],
  ["M9", 326.598, 263.560],
  ["M9", 326.598, 267.560],
  ["M9", 326.598, 271.560],
  ["M9", 326.598, 275.560],
  ["M9", 381.998, 13.560],
  ["M9", 381.998, 17.560],
  ["M9", 381.998, 21.560],
  ["M9", 381.998, 25.560],
  ["M9", 379.298, 13.560],
  ["M9", 379.298, 17.560],
  ["M9", 379.298, 21.560],
  ["M9", 379.298, 25.560],
  ["M9", 376.598, 13.560],
  ["M9", 376.598, 17.560],
  ["M9", 376.598, 21.560],
  ["M9", 376.598, 25.560],
  ["M9", 381.998, 113.560],
  ["M9", 381.998, 117.560],
  ["M9", 381.998, 121.560],
  ["M9", 381.998, 125.560],
  ["M9", 379.298, 113.560],
  ["M9", 379.298, 117.560],
  ["M9", 379.298, 121.560],
  ["M9", 379.298, 125.560],
  ["M9", 376.598, 113.560],
  ["M9", 376.598, 117.560],
  ["M9", 376.598, 121.560],
  ["M9", 376.598, 125.560],
  ["M9", 381.998, 213.560],
  ["M9", 381.998, 217.560],
  ["M9", 381.998, 221.560],
  ["M9", 381.998, 225.560],
  ["M9", 379.298, 213.560],
  ["M9", 379.298, 217.560],
  ["M9", 379.298, 221.560],
  ["M9", 379.298, 225.560],
  ["M9", 376.598, 213.560],
  ["M9", 376.598, 217.560],
  ["M9", 376.598, 221.560],
  ["M9", 376.598, 225.560],
  ["M9", 381.998, 313.560],
  ["M9", 381.998, 317.560],
  ["M9", 381.998, 321.560],
  ["M9", 381.998, 325.560],
  ["M9", 379.298, 313.560],
  ["M9", 379.298, 317.560],
  ["M9", 379.298, 321.560],
  ["M9", 379.298, 325.560],
  ["M9", 376.598, 313.560],
  ["M9", 376.598, 317.560],
  ["M9", 376.598, 321.560],
  ["M9", 376.598, 325.560],
  ["M9", 431.998, 63.560],
  ["M9", 431.998, 67.560],
  ["M9", 431.998, 71.560],
  ["M9", 431.998, 75.560],
  ["M9", 429.298, 63.560],
  ["M9", 429.298, 67.560],
  ["M9", 429.298, 71.560],
  ["M9", 429.298, 75.560],
  ["M9", 426.598, 63.560],
  ["M9", 426.598, 67.560],
  ["M9", 426.598, 71.560],
  ["M9", 426.598, 75.560],
  ["M9", 431.998, 163.560],
  ["M9", 431.998, 167.560],
  ["M9", 431.998, 171.560],
  ["M9", 431.998, 175.560],
  ["M9", 429.298, 163.560],
  ["M9", 429.298, 167.560],
  ["M9", 429.298, 171.560],
  ["M9", 429.298, 175.560],
  ["M9", 426.598, 163.560],
  ["M9", 426.598, 167.560],
  ["M9", 426.598, 171.560],
  ["M9", 426.598, 175.560],
  ["M9", 431.998, 263.560],
  ["M9", 431.998, 267.560],
  ["M9", 431.998, 271.560],
  ["M9", 431.998, 275.560],
  ["M9", 429.298, 263.560],
  ["M9", 429.298, 267.560],
  ["M9", 429.298, 271.560],
  ["M9", 429.298, 275.560],
  ["M9", 426.598, 263.560],
  ["M9", 426.598, 267.560],
  ["M9", 426.598, 271.560],
  ["M9", 426.598, 275.560],
  ["M9", 481.998, 13.560],
  ["M9", 481.998, 17.560],
  ["M9", 481.998, 21.560],
  ["M9", 481.998, 25.560],
  ["M9", 479.298, 13.560],
  ["M9", 479.298, 17.560],
  ["M9", 479.298, 21.560],
  ["M9", 479.298, 25.560],
  ["M9", 476.598, 13.560],
  ["M9", 476.598, 17.560],
  ["M9", 476.598, 21.560],
  ["M9", 476.598, 25.560],
  ["M9", 481.998, 113.560],
  ["M9", 481.998, 117.560],
  ["M9", 481.998, 121.560],
  ["M9", 481.998, 125.560],
  ["M9", 479.298, 113.560],
  ["M9", 479.298, 117.560],
  ["M9", 479.298, 121.560],
  ["M9", 479.298, 125.560],
  ["M9", 476.598, 113.560],
  ["M9", 476.598, 117.560],
  ["M9", 476.598, 121.560],
  ["M9", 476.598, 125.560],
  ["M9", 481.998, 213.560],
  ["M9", 481.998, 217.560],
  ["M9", 481.998, 221.560],
  ["M9", 481.998, 225.560],
  ["M9", 479.298, 213.560],
  ["M9", 479.298, 217.560],
  ["M9", 479.298, 221.560],
  ["M9", 479.298, 225.560],
  ["M9", 476.598, 213.560],
  ["M9", 476.598, 217.560],
  ["M9", 476.598, 221.560],
  ["M9", 476.598, 225.560],
  ["M9", 481.998, 313.560],
  ["M9", 481.998, 317.560],
  ["M9", 481.998, 321.560],
  ["M9", 481.998, 325.560],
  ["M9", 479.298, 313.560],
  ["M9", 479.298, 317.560],
  ["M9", 479.298, 321.560],
  ["M9", 479.298, 325.560],
  ["M9", 476.598, 313.560],
  ["M9", 476.598, 317.560],
  ["M9", 476.598, 321.560],
  ["M9", 476.598, 325.560],
  ["M9", 531.998, 63.560],
  ["M9", 531.998, 67.560],
  ["M9", 531.998, 71.560],
  ["M9", 531.998, 75.560],
  ["M9", 529.298, 63.560],
  ["M9", 529.298, 67.560],
  ["M9", 529.298, 71.560],
  ["M9", 529.298, 75.560],
  ["M9", 526.598, 63.560],
  ["M9", 526.598, 67.560],
  ["M9", 526.598, 71.560],
  ["M9", 526.598, 75.560],
  ["M9", 531.998, 163.560],
  ["M9", 531.998, 167.560],
  ["M9", 531.998, 171.560],
  ["M9", 531.998, 175.560],
  ["M9", 529.298, 163.560],
  ["M9", 529.298, 167.560],
  ["M9", 529.298, 171.560],
  ["M9", 529.298, 175.560],
  ["M9", 526.598, 163.560],
  ["M9", 526.598, 167.560],
  ["M9", 526.598, 171.560],
  ["M9", 526.598, 175.560],
  ["M9", 531.998, 263.560],
  ["M9", 531.998, 267.560],
  ["M9", 531.998, 271.560],
  ["M9", 531.998, 275.560],
  ["M9", 529.298, 263.560],
  ["M9", 529.298, 267.560],
  ["M9", 529.298, 271.560],
  ["M9", 529.298, 275.560],
  ["M9", 526.598, 263.560],
  ["M9", 526.598, 267.560],
  ["M9", 526.598, 271.560],
  ["M9", 526.598, 275.560],
  ["M9", 581.998, 13.560],
  ["M9", 581.998, 17.560],
  ["M9", 581.998, 21.560],
  ["M9", 581.998, 25.560],
  ["M9", 579.298, 13.560],
  ["M9", 579.298, 17.560],
  ["M9", 579.298, 21.560],
  ["M9", 579.298, 25.560],
  ["M9", 576.598, 13.560],
  ["M9", 576.598, 17.560],
  ["M9", 576.598, 21.560],
  ["M9", 576.598, 25.560],
  ["M9", 581.998, 113.560],
  ["M9", 581.998, 117.560],
  ["M9", 581.998, 121.560],
  ["M9", 581.998, 125.560],
  ["M9", 579.298, 113.560],
  ["M9", 579.298, 117.560],
  ["M9", 579.298, 121.560],
  ["M9", 579.298, 125.560],
  ["M9", 576.598, 113.560],
  ["M9", 576.598, 117.560],
  ["M9", 576.598, 121.560],
  ["M9", 576.598, 125.560],
  ["M9", 581.998, 213.560],
  ["M9", 581.998, 217.560],
  ["M9", 581.998, 221.560],
  ["M9", 581.998, 225.560],
  ["M9", 579.298, 213.560],
  ["M9", 579.298, 217.560],
  ["M9", 579.298, 221.560],
  ["M9", 579.298, 225.560],
  ["M9", 576.598, 213.560],
  ["M9", 576.598, 217.560],
  ["M9", 576.598, 221.560],
  ["M9", 576.598, 225.560],
  ["M9", 581.998, 313.560],
  ["M9", 581.998, 317.560],
  ["M9", 581.998, 321.560],
  ["M9", 581.998, 325.560],
  ["M9", 579.298, 313.560],
  ["M9", 579.298, 317.560],
  ["M9", 579.298, 321.560],
  ["M9", 579.298, 325.560],
  ["M9", 576.598, 313.560],
  ["M9", 576.598, 317.560],
  ["M9", 576.598, 321.560],
  ["M9", 576.598, 325.560],
  ["M9", 631.998, 63.560],
  ["M9", 631.998, 67.560],
  ["M9", 631.998, 71.560],
  ["M9", 631.998, 75.560],
  ["M9", 629.298, 63.560],
  ["M9", 629.298, 67.560],
  ["M9", 629.298, 71.560],
  ["M9", 629.298, 75.560],
  ["M9", 626.598, 63.560],
  ["M9", 626.598, 67.560],
  ["M9", 626.598, 71.560],
  ["M9", 626.598, 75.560],
  ["M9", 631.998, 163.560],
  ["M9", 631.998, 167.560],
  ["M9", 631.998, 171.560],
  ["M9", 631.998, 175.560],
  ["M9", 629.298, 163.560],
  ["M9", 629.298, 167.560],
  ["M9", 629.298, 171.560],
  ["M9", 629.298, 175.560],
  ["M9", 626.598, 163.560],
  ["M9", 626.598, 167.560],
  ["M9", 626.598, 171.560],
  ["M9", 626.598, 175.560],
  ["M9", 631.998, 263.560],
  ["M9", 631.998, 267.560],
  ["M9", 631.998, 271.560],
  ["M9", 631.998, 275.560],
  ["M9", 629.298, 263.560],
  ["M9", 629.298, 267.560],
  ["M9", 629.298, 271.560],
  ["M9", 629.298, 275.560],
  ["M9", 626.598, 263.560],
  ["M9", 626.598, 267.560],
  ["M9", 626.598, 271.560],
  ["M9", 626.598, 275.560],
  ["M9", 681.998, 13.560],
  ["M9", 681.998, 17.560],
  ["M9", 681.998, 21.560],
  ["M9", 681.998, 25.560],
  ["M9", 679.298, 13.560],
  ["M9", 679.298, 17.560],
  ["M9", 679.298, 21.560],
  ["M9", 679.298, 25.560],
  ["M9", 676.598, 13.560],
  ["M9", 676.598, 17.560],
  ["M9", 676.598, 21.560],
  ["M9", 676.598, 25.560],
  ["M9", 681.998, 113.560],
  ["M9", 681.998, 117.560],
  ["M9", 681.998, 121.560],
  ["M9", 681.998, 125.560],
  ["M9", 679.298, 113.560],
  ["M9", 679.298, 117.560],
  ["M9", 679.298, 121.560],
  ["M9", 679.298, 125.560],
  ["M9", 676.598, 113.560],
  ["M9", 676.598, 117.560],
  ["M9", 676.598, 121.560],
  ["M9", 676.598, 125.560],
  ["M9", 681.998, 213.560],
  ["M9", 681.998, 217.560],
  ["M9", 681.998, 221.560],
  ["M9", 681.998, 225.560],
  ["M9", 679.298, 213.560],
  ["M9", 679.298, 217.560],
  ["M9", 679.298, 221.560],
  ["M9", 679.298, 225.560],
  ["M9", 676.598, 213.560],
  ["M9", 676.598, 217.560],
  ["M9", 676.598, 221.560],
  ["M9", 676.598, 225.560],
  ["M9", 681.998, 313.560],
  ["M9", 681.998, 317.560],
  ["M9", 681.998, 321.560],
  ["M9", 681.998, 325.560],
  ["M9", 679.298, 313.560],
  ["M9", 679.298, 317.560],
  ["M9", 679.298, 321.560],
  ["M9", 679.298, 325.560],
  ["M9", 676.598, 313.560],
  ["M9", 676.598, 317.560],
  ["M9", 676.598, 321.560],
  ["M9", 676.598, 325.560],
  ["M9", 731.998, 63.560],
  ["M9", 731.998, 67.560],
  ["M9", 731.998, 71.560],
  ["M9", 731.998, 75.560],
  ["M9", 729.298, 63.560],
  ["M9", 729.298, 67.560],
  ["M9", 729.298, 71.560],
  ["M9", 729.298, 75.560],
  ["M9", 726.598, 63.560],
  ["M9", 726.598, 67.560],
  ["M9", 726.598, 71.560],
  ["M9", 726.598, 75.560],
  ["M9", 731.998, 163.560],
  ["M9", 731.998, 167.560],
  ["M9", 731.998, 171.560],
  ["M9", 731.998, 175.560],
  ["M9", 729.298, 163.560],
  ["M9", 729.298, 167.560],
  ["M9", 729.298, 171.560],
  ["M9", 729.298, 175.560],
  ["M9", 726.598, 163.560],
  ["M9", 726.598, 167.560],
  ["M9", 726.598, 171.560],
  ["M9", 726.598, 175.560],
  ["M9", 731.998, 263.560],
  ["M9", 731.998, 267.560],
  ["M9", 731.998, 271.560],
  ["M9", 731.998, 275.560],
  ["M9", 729.298, 263.560],
  ["M9", 729.298, 267.560],
  ["M9", 729.298, 271.560],
  ["M9", 729.298, 275.560],
  ["M9", 726.598, 263.560],
  ["M9", 726.598, 267.560],
  ["M9", 726.598, 271.560],
  ["M9", 726.598, 275.560],
  ["M9", 781.998, 13.560],
  ["M9", 781.998, 17.560],
  ["M9", 781.998, 21.560],
  ["M9", 781.998, 25.560],
  ["M9", 779.298, 13.560],
  ["M9", 779.298, 17.560],
  ["M9", 779.298, 21.560],
  ["M9", 779.298, 25.560],
  ["M9", 776.598, 13.560],
  ["M9", 776.598, 17.560],
  ["M9", 776.598, 21.560],
  ["M9", 776.598, 25.560],
  ["M9", 781.998, 113.560],
  ["M9", 781.998, 117.560],
  ["M9", 781.998, 121.560],
  ["M9", 781.998, 125.560],
  ["M9", 779.298, 113.560],
  ["M9", 779.298, 117.560],
  ["M9", 779.298, 121.560],
  ["M9", 779.298, 125.560],
  ["M9", 776.598, 113.560],
  ["M9", 776.598, 117.560],
  ["M9", 776.598, 121.560],
  ["M9", 776.598, 125.560],
  ["M9", 781.998, 213.560],
  ["M9", 781.998, 217.560],
  ["M9", 781.998, 221.560],
  ["M9", 781.998, 225.560],
  ["M9", 779.298, 213.560],
  ["M9", 779.298, 217.560],
  ["M9", 779.298, 221.560],
  ["M9", 779.298, 225.560],
  ["M9", 776.598, 213.560],
  ["M9", 776.598, 217.560],
  ["M9", 776.598, 221.560],
  ["M9", 776.598, 225.560],
  ["M9", 781.998, 313.560],
  ["M9", 781.998, 317.560],
  ["M9", 781.998, 321.560],
  ["M9", 781.998, 325.560],
  ["M9", 779.298, 313.560],
  ["M9", 779.298, 317.560],
  ["M9", 779.298, 321.560],
  ["M9", 779.298, 325.560],
  ["M9", 776.598, 313.560],
  ["M9", 776.598, 317.560],
  ["M9", 776.598, 321.560],
  ["M9", 776.598, 325.560],
]
