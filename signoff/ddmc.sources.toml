# Feed points of the power grid, written by flow/grid.tcl; copy with make sources
[power]
sources.VDD = [
    ["met5", 1.00, 17.680], ["met5", 2723.58, 17.680],
    ["met5", 1.00, 126.480], ["met5", 2723.58, 126.480],
    ["met5", 1.00, 235.280], ["met5", 2723.58, 235.280],
    ["met5", 1.00, 344.080], ["met5", 2723.58, 344.080],
    ["met5", 1.00, 452.880], ["met5", 2723.58, 452.880],
    ["met5", 1.00, 561.680], ["met5", 2723.58, 561.680],
    ["met5", 1.00, 670.480], ["met5", 2723.58, 670.480],
    ["met5", 1.00, 779.280], ["met5", 2723.58, 779.280],
    ["met5", 1.00, 888.080], ["met5", 2723.58, 888.080],
    ["met5", 1.00, 996.880], ["met5", 2723.58, 996.880],
    ["met5", 1.00, 1105.680], ["met5", 2723.58, 1105.680],
    ["met5", 1.00, 1214.480], ["met5", 2723.58, 1214.480],
    ["met5", 1.00, 1323.280], ["met5", 2723.58, 1323.280],
    ["met5", 1.00, 1432.080], ["met5", 2723.58, 1432.080],
    ["met5", 1.00, 1540.880], ["met5", 2723.58, 1540.880],
    ["met5", 1.00, 1649.680], ["met5", 2723.58, 1649.680],
    ["met5", 1.00, 1758.480], ["met5", 2723.58, 1758.480],
    ["met5", 1.00, 1867.280], ["met5", 2723.58, 1867.280],
]
sources.VSS = [
    ["met5", 1.00, 31.280], ["met5", 2723.58, 31.280],
    ["met5", 1.00, 140.080], ["met5", 2723.58, 140.080],
    ["met5", 1.00, 248.880], ["met5", 2723.58, 248.880],
    ["met5", 1.00, 357.680], ["met5", 2723.58, 357.680],
    ["met5", 1.00, 466.480], ["met5", 2723.58, 466.480],
    ["met5", 1.00, 575.280], ["met5", 2723.58, 575.280],
    ["met5", 1.00, 684.080], ["met5", 2723.58, 684.080],
    ["met5", 1.00, 792.880], ["met5", 2723.58, 792.880],
    ["met5", 1.00, 901.680], ["met5", 2723.58, 901.680],
    ["met5", 1.00, 1010.480], ["met5", 2723.58, 1010.480],
    ["met5", 1.00, 1119.280], ["met5", 2723.58, 1119.280],
    ["met5", 1.00, 1228.080], ["met5", 2723.58, 1228.080],
    ["met5", 1.00, 1336.880], ["met5", 2723.58, 1336.880],
    ["met5", 1.00, 1445.680], ["met5", 2723.58, 1445.680],
    ["met5", 1.00, 1554.480], ["met5", 2723.58, 1554.480],
    ["met5", 1.00, 1663.280], ["met5", 2723.58, 1663.280],
    ["met5", 1.00, 1772.080], ["met5", 2723.58, 1772.080],
    ["met5", 1.00, 1880.880], ["met5", 2723.58, 1880.880],
]
