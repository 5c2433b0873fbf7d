include = "signoff/macroom_ecf.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/synth/macroom_ecf.v"
def = "$layout/11_final.def"
gds = "$layout/macroom_ecf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Feed points where the chip's TopMetal2 straps (150 um pitch a net, VDD at
# y = 40.5 + 150k um, VSS at y = 115.5 + 150k um, as the integration notes
# assume) cross the block's TopMetal1 straps
[power]
mode = "func"

[power.sources]
VDD = [
  ["TopMetal1", 72.96, 40.5],
  ["TopMetal1", 148.56, 40.5],
  ["TopMetal1", 224.16, 40.5],
  ["TopMetal1", 299.76, 40.5],
  ["TopMetal1", 375.36, 40.5],
  ["TopMetal1", 450.96, 40.5],
  ["TopMetal1", 526.56, 40.5],
  ["TopMetal1", 602.16, 40.5],
  ["TopMetal1", 677.76, 40.5],
  ["TopMetal1", 753.36, 40.5],
  ["TopMetal1", 828.96, 40.5],
  ["TopMetal1", 904.56, 40.5],
  ["TopMetal1", 980.16, 40.5],
  ["TopMetal1", 1055.76, 40.5],
  ["TopMetal1", 1131.36, 40.5],
  ["TopMetal1", 1206.96, 40.5],
  ["TopMetal1", 1282.56, 40.5],
  ["TopMetal1", 1358.16, 40.5],
  ["TopMetal1", 1433.76, 40.5],
  ["TopMetal1", 1509.36, 40.5],
  ["TopMetal1", 1584.96, 40.5],
  ["TopMetal1", 1660.56, 40.5],
  ["TopMetal1", 1736.16, 40.5],
  ["TopMetal1", 1811.76, 40.5],
  ["TopMetal1", 1887.36, 40.5],
  ["TopMetal1", 1962.96, 40.5],
  ["TopMetal1", 2038.56, 40.5],
  ["TopMetal1", 2114.16, 40.5],
  ["TopMetal1", 72.96, 190.5],
  ["TopMetal1", 148.56, 190.5],
  ["TopMetal1", 224.16, 190.5],
  ["TopMetal1", 299.76, 190.5],
  ["TopMetal1", 375.36, 190.5],
  ["TopMetal1", 450.96, 190.5],
  ["TopMetal1", 526.56, 190.5],
  ["TopMetal1", 602.16, 190.5],
  ["TopMetal1", 677.76, 190.5],
  ["TopMetal1", 753.36, 190.5],
  ["TopMetal1", 828.96, 190.5],
  ["TopMetal1", 904.56, 190.5],
  ["TopMetal1", 980.16, 190.5],
  ["TopMetal1", 1055.76, 190.5],
  ["TopMetal1", 1131.36, 190.5],
  ["TopMetal1", 1206.96, 190.5],
  ["TopMetal1", 1282.56, 190.5],
  ["TopMetal1", 1358.16, 190.5],
  ["TopMetal1", 1433.76, 190.5],
  ["TopMetal1", 1509.36, 190.5],
  ["TopMetal1", 1584.96, 190.5],
  ["TopMetal1", 1660.56, 190.5],
  ["TopMetal1", 1736.16, 190.5],
  ["TopMetal1", 1811.76, 190.5],
  ["TopMetal1", 1887.36, 190.5],
  ["TopMetal1", 1962.96, 190.5],
  ["TopMetal1", 2038.56, 190.5],
  ["TopMetal1", 2114.16, 190.5],
  ["TopMetal1", 72.96, 340.5],
  ["TopMetal1", 148.56, 340.5],
  ["TopMetal1", 224.16, 340.5],
  ["TopMetal1", 299.76, 340.5],
  ["TopMetal1", 375.36, 340.5],
  ["TopMetal1", 450.96, 340.5],
  ["TopMetal1", 526.56, 340.5],
  ["TopMetal1", 602.16, 340.5],
  ["TopMetal1", 677.76, 340.5],
  ["TopMetal1", 753.36, 340.5],
  ["TopMetal1", 828.96, 340.5],
  ["TopMetal1", 904.56, 340.5],
  ["TopMetal1", 980.16, 340.5],
  ["TopMetal1", 1055.76, 340.5],
  ["TopMetal1", 1131.36, 340.5],
  ["TopMetal1", 1206.96, 340.5],
  ["TopMetal1", 1282.56, 340.5],
  ["TopMetal1", 1358.16, 340.5],
  ["TopMetal1", 1433.76, 340.5],
  ["TopMetal1", 1509.36, 340.5],
  ["TopMetal1", 1584.96, 340.5],
  ["TopMetal1", 1660.56, 340.5],
  ["TopMetal1", 1736.16, 340.5],
  ["TopMetal1", 1811.76, 340.5],
  ["TopMetal1", 1887.36, 340.5],
  ["TopMetal1", 1962.96, 340.5],
  ["TopMetal1", 2038.56, 340.5],
  ["TopMetal1", 2114.16, 340.5],
  ["TopMetal1", 72.96, 490.5],
  ["TopMetal1", 148.56, 490.5],
  ["TopMetal1", 224.16, 490.5],
  ["TopMetal1", 299.76, 490.5],
  ["TopMetal1", 375.36, 490.5],
  ["TopMetal1", 450.96, 490.5],
  ["TopMetal1", 526.56, 490.5],
  ["TopMetal1", 602.16, 490.5],
  ["TopMetal1", 677.76, 490.5],
  ["TopMetal1", 753.36, 490.5],
  ["TopMetal1", 828.96, 490.5],
  ["TopMetal1", 904.56, 490.5],
  ["TopMetal1", 980.16, 490.5],
  ["TopMetal1", 1055.76, 490.5],
  ["TopMetal1", 1131.36, 490.5],
  ["TopMetal1", 1206.96, 490.5],
  ["TopMetal1", 1282.56, 490.5],
  ["TopMetal1", 1358.16, 490.5],
  ["TopMetal1", 1433.76, 490.5],
  ["TopMetal1", 1509.36, 490.5],
  ["TopMetal1", 1584.96, 490.5],
  ["TopMetal1", 1660.56, 490.5],
  ["TopMetal1", 1736.16, 490.5],
  ["TopMetal1", 1811.76, 490.5],
  ["TopMetal1", 1887.36, 490.5],
  ["TopMetal1", 1962.96, 490.5],
  ["TopMetal1", 2038.56, 490.5],
  ["TopMetal1", 2114.16, 490.5],
  ["TopMetal1", 72.96, 640.5],
  ["TopMetal1", 148.56, 640.5],
  ["TopMetal1", 224.16, 640.5],
  ["TopMetal1", 299.76, 640.5],
  ["TopMetal1", 375.36, 640.5],
  ["TopMetal1", 450.96, 640.5],
  ["TopMetal1", 526.56, 640.5],
  ["TopMetal1", 602.16, 640.5],
  ["TopMetal1", 677.76, 640.5],
  ["TopMetal1", 753.36, 640.5],
  ["TopMetal1", 828.96, 640.5],
  ["TopMetal1", 904.56, 640.5],
  ["TopMetal1", 980.16, 640.5],
  ["TopMetal1", 1055.76, 640.5],
  ["TopMetal1", 1131.36, 640.5],
  ["TopMetal1", 1206.96, 640.5],
  ["TopMetal1", 1282.56, 640.5],
  ["TopMetal1", 1358.16, 640.5],
  ["TopMetal1", 1433.76, 640.5],
  ["TopMetal1", 1509.36, 640.5],
  ["TopMetal1", 1584.96, 640.5],
  ["TopMetal1", 1660.56, 640.5],
  ["TopMetal1", 1736.16, 640.5],
  ["TopMetal1", 1811.76, 640.5],
  ["TopMetal1", 1887.36, 640.5],
  ["TopMetal1", 1962.96, 640.5],
  ["TopMetal1", 2038.56, 640.5],
  ["TopMetal1", 2114.16, 640.5],
  ["TopMetal1", 72.96, 790.5],
  ["TopMetal1", 148.56, 790.5],
  ["TopMetal1", 224.16, 790.5],
  ["TopMetal1", 299.76, 790.5],
  ["TopMetal1", 375.36, 790.5],
  ["TopMetal1", 450.96, 790.5],
  ["TopMetal1", 526.56, 790.5],
  ["TopMetal1", 602.16, 790.5],
  ["TopMetal1", 677.76, 790.5],
  ["TopMetal1", 753.36, 790.5],
  ["TopMetal1", 828.96, 790.5],
  ["TopMetal1", 904.56, 790.5],
  ["TopMetal1", 980.16, 790.5],
  ["TopMetal1", 1055.76, 790.5],
  ["TopMetal1", 1131.36, 790.5],
  ["TopMetal1", 1206.96, 790.5],
  ["TopMetal1", 1282.56, 790.5],
  ["TopMetal1", 1358.16, 790.5],
  ["TopMetal1", 1433.76, 790.5],
  ["TopMetal1", 1509.36, 790.5],
  ["TopMetal1", 1584.96, 790.5],
  ["TopMetal1", 1660.56, 790.5],
  ["TopMetal1", 1736.16, 790.5],
  ["TopMetal1", 1811.76, 790.5],
  ["TopMetal1", 1887.36, 790.5],
  ["TopMetal1", 1962.96, 790.5],
  ["TopMetal1", 2038.56, 790.5],
  ["TopMetal1", 2114.16, 790.5],
  ["TopMetal1", 72.96, 940.5],
  ["TopMetal1", 148.56, 940.5],
  ["TopMetal1", 224.16, 940.5],
  ["TopMetal1", 299.76, 940.5],
  ["TopMetal1", 375.36, 940.5],
  ["TopMetal1", 450.96, 940.5],
  ["TopMetal1", 526.56, 940.5],
  ["TopMetal1", 602.16, 940.5],
  ["TopMetal1", 677.76, 940.5],
  ["TopMetal1", 753.36, 940.5],
  ["TopMetal1", 828.96, 940.5],
  ["TopMetal1", 904.56, 940.5],
  ["TopMetal1", 980.16, 940.5],
  ["TopMetal1", 1055.76, 940.5],
  ["TopMetal1", 1131.36, 940.5],
  ["TopMetal1", 1206.96, 940.5],
  ["TopMetal1", 1282.56, 940.5],
  ["TopMetal1", 1358.16, 940.5],
  ["TopMetal1", 1433.76, 940.5],
  ["TopMetal1", 1509.36, 940.5],
  ["TopMetal1", 1584.96, 940.5],
  ["TopMetal1", 1660.56, 940.5],
  ["TopMetal1", 1736.16, 940.5],
  ["TopMetal1", 1811.76, 940.5],
  ["TopMetal1", 1887.36, 940.5],
  ["TopMetal1", 1962.96, 940.5],
  ["TopMetal1", 2038.56, 940.5],
  ["TopMetal1", 2114.16, 940.5],
  ["TopMetal1", 72.96, 1090.5],
  ["TopMetal1", 148.56, 1090.5],
  ["TopMetal1", 224.16, 1090.5],
  ["TopMetal1", 299.76, 1090.5],
  ["TopMetal1", 375.36, 1090.5],
  ["TopMetal1", 450.96, 1090.5],
  ["TopMetal1", 526.56, 1090.5],
  ["TopMetal1", 602.16, 1090.5],
  ["TopMetal1", 677.76, 1090.5],
  ["TopMetal1", 753.36, 1090.5],
  ["TopMetal1", 828.96, 1090.5],
  ["TopMetal1", 904.56, 1090.5],
  ["TopMetal1", 980.16, 1090.5],
  ["TopMetal1", 1055.76, 1090.5],
  ["TopMetal1", 1131.36, 1090.5],
  ["TopMetal1", 1206.96, 1090.5],
  ["TopMetal1", 1282.56, 1090.5],
  ["TopMetal1", 1358.16, 1090.5],
  ["TopMetal1", 1433.76, 1090.5],
  ["TopMetal1", 1509.36, 1090.5],
  ["TopMetal1", 1584.96, 1090.5],
  ["TopMetal1", 1660.56, 1090.5],
  ["TopMetal1", 1736.16, 1090.5],
  ["TopMetal1", 1811.76, 1090.5],
  ["TopMetal1", 1887.36, 1090.5],
  ["TopMetal1", 1962.96, 1090.5],
  ["TopMetal1", 2038.56, 1090.5],
  ["TopMetal1", 2114.16, 1090.5],
  ["TopMetal1", 72.96, 1240.5],
  ["TopMetal1", 148.56, 1240.5],
  ["TopMetal1", 224.16, 1240.5],
  ["TopMetal1", 299.76, 1240.5],
  ["TopMetal1", 375.36, 1240.5],
  ["TopMetal1", 450.96, 1240.5],
  ["TopMetal1", 526.56, 1240.5],
  ["TopMetal1", 602.16, 1240.5],
  ["TopMetal1", 677.76, 1240.5],
  ["TopMetal1", 753.36, 1240.5],
  ["TopMetal1", 828.96, 1240.5],
  ["TopMetal1", 904.56, 1240.5],
  ["TopMetal1", 980.16, 1240.5],
  ["TopMetal1", 1055.76, 1240.5],
  ["TopMetal1", 1131.36, 1240.5],
  ["TopMetal1", 1206.96, 1240.5],
  ["TopMetal1", 1282.56, 1240.5],
  ["TopMetal1", 1358.16, 1240.5],
  ["TopMetal1", 1433.76, 1240.5],
  ["TopMetal1", 1509.36, 1240.5],
  ["TopMetal1", 1584.96, 1240.5],
  ["TopMetal1", 1660.56, 1240.5],
  ["TopMetal1", 1736.16, 1240.5],
  ["TopMetal1", 1811.76, 1240.5],
  ["TopMetal1", 1887.36, 1240.5],
  ["TopMetal1", 1962.96, 1240.5],
  ["TopMetal1", 2038.56, 1240.5],
  ["TopMetal1", 2114.16, 1240.5],
]
VSS = [
  ["TopMetal1", 35.16, 115.5],
  ["TopMetal1", 110.76, 115.5],
  ["TopMetal1", 186.36, 115.5],
  ["TopMetal1", 261.96, 115.5],
  ["TopMetal1", 337.56, 115.5],
  ["TopMetal1", 413.16, 115.5],
  ["TopMetal1", 488.76, 115.5],
  ["TopMetal1", 564.36, 115.5],
  ["TopMetal1", 639.96, 115.5],
  ["TopMetal1", 715.56, 115.5],
  ["TopMetal1", 791.16, 115.5],
  ["TopMetal1", 866.76, 115.5],
  ["TopMetal1", 942.36, 115.5],
  ["TopMetal1", 1017.96, 115.5],
  ["TopMetal1", 1093.56, 115.5],
  ["TopMetal1", 1169.16, 115.5],
  ["TopMetal1", 1244.76, 115.5],
  ["TopMetal1", 1320.36, 115.5],
  ["TopMetal1", 1395.96, 115.5],
  ["TopMetal1", 1471.56, 115.5],
  ["TopMetal1", 1547.16, 115.5],
  ["TopMetal1", 1622.76, 115.5],
  ["TopMetal1", 1698.36, 115.5],
  ["TopMetal1", 1773.96, 115.5],
  ["TopMetal1", 1849.56, 115.5],
  ["TopMetal1", 1925.16, 115.5],
  ["TopMetal1", 2000.76, 115.5],
  ["TopMetal1", 2076.36, 115.5],
  ["TopMetal1", 35.16, 265.5],
  ["TopMetal1", 110.76, 265.5],
  ["TopMetal1", 186.36, 265.5],
  ["TopMetal1", 261.96, 265.5],
  ["TopMetal1", 337.56, 265.5],
  ["TopMetal1", 413.16, 265.5],
  ["TopMetal1", 488.76, 265.5],
  ["TopMetal1", 564.36, 265.5],
  ["TopMetal1", 639.96, 265.5],
  ["TopMetal1", 715.56, 265.5],
  ["TopMetal1", 791.16, 265.5],
  ["TopMetal1", 866.76, 265.5],
  ["TopMetal1", 942.36, 265.5],
  ["TopMetal1", 1017.96, 265.5],
  ["TopMetal1", 1093.56, 265.5],
  ["TopMetal1", 1169.16, 265.5],
  ["TopMetal1", 1244.76, 265.5],
  ["TopMetal1", 1320.36, 265.5],
  ["TopMetal1", 1395.96, 265.5],
  ["TopMetal1", 1471.56, 265.5],
  ["TopMetal1", 1547.16, 265.5],
  ["TopMetal1", 1622.76, 265.5],
  ["TopMetal1", 1698.36, 265.5],
  ["TopMetal1", 1773.96, 265.5],
  ["TopMetal1", 1849.56, 265.5],
  ["TopMetal1", 1925.16, 265.5],
  ["TopMetal1", 2000.76, 265.5],
  ["TopMetal1", 2076.36, 265.5],
  ["TopMetal1", 35.16, 415.5],
  ["TopMetal1", 110.76, 415.5],
  ["TopMetal1", 186.36, 415.5],
  ["TopMetal1", 261.96, 415.5],
  ["TopMetal1", 337.56, 415.5],
  ["TopMetal1", 413.16, 415.5],
  ["TopMetal1", 488.76, 415.5],
  ["TopMetal1", 564.36, 415.5],
  ["TopMetal1", 639.96, 415.5],
  ["TopMetal1", 715.56, 415.5],
  ["TopMetal1", 791.16, 415.5],
  ["TopMetal1", 866.76, 415.5],
  ["TopMetal1", 942.36, 415.5],
  ["TopMetal1", 1017.96, 415.5],
  ["TopMetal1", 1093.56, 415.5],
  ["TopMetal1", 1169.16, 415.5],
  ["TopMetal1", 1244.76, 415.5],
  ["TopMetal1", 1320.36, 415.5],
  ["TopMetal1", 1395.96, 415.5],
  ["TopMetal1", 1471.56, 415.5],
  ["TopMetal1", 1547.16, 415.5],
  ["TopMetal1", 1622.76, 415.5],
  ["TopMetal1", 1698.36, 415.5],
  ["TopMetal1", 1773.96, 415.5],
  ["TopMetal1", 1849.56, 415.5],
  ["TopMetal1", 1925.16, 415.5],
  ["TopMetal1", 2000.76, 415.5],
  ["TopMetal1", 2076.36, 415.5],
  ["TopMetal1", 35.16, 565.5],
  ["TopMetal1", 110.76, 565.5],
  ["TopMetal1", 186.36, 565.5],
  ["TopMetal1", 261.96, 565.5],
  ["TopMetal1", 337.56, 565.5],
  ["TopMetal1", 413.16, 565.5],
  ["TopMetal1", 488.76, 565.5],
  ["TopMetal1", 564.36, 565.5],
  ["TopMetal1", 639.96, 565.5],
  ["TopMetal1", 715.56, 565.5],
  ["TopMetal1", 791.16, 565.5],
  ["TopMetal1", 866.76, 565.5],
  ["TopMetal1", 942.36, 565.5],
  ["TopMetal1", 1017.96, 565.5],
  ["TopMetal1", 1093.56, 565.5],
  ["TopMetal1", 1169.16, 565.5],
  ["TopMetal1", 1244.76, 565.5],
  ["TopMetal1", 1320.36, 565.5],
  ["TopMetal1", 1395.96, 565.5],
  ["TopMetal1", 1471.56, 565.5],
  ["TopMetal1", 1547.16, 565.5],
  ["TopMetal1", 1622.76, 565.5],
  ["TopMetal1", 1698.36, 565.5],
  ["TopMetal1", 1773.96, 565.5],
  ["TopMetal1", 1849.56, 565.5],
  ["TopMetal1", 1925.16, 565.5],
  ["TopMetal1", 2000.76, 565.5],
  ["TopMetal1", 2076.36, 565.5],
  ["TopMetal1", 35.16, 715.5],
  ["TopMetal1", 110.76, 715.5],
  ["TopMetal1", 186.36, 715.5],
  ["TopMetal1", 261.96, 715.5],
  ["TopMetal1", 337.56, 715.5],
  ["TopMetal1", 413.16, 715.5],
  ["TopMetal1", 488.76, 715.5],
  ["TopMetal1", 564.36, 715.5],
  ["TopMetal1", 639.96, 715.5],
  ["TopMetal1", 715.56, 715.5],
  ["TopMetal1", 791.16, 715.5],
  ["TopMetal1", 866.76, 715.5],
  ["TopMetal1", 942.36, 715.5],
  ["TopMetal1", 1017.96, 715.5],
  ["TopMetal1", 1093.56, 715.5],
  ["TopMetal1", 1169.16, 715.5],
  ["TopMetal1", 1244.76, 715.5],
  ["TopMetal1", 1320.36, 715.5],
  ["TopMetal1", 1395.96, 715.5],
  ["TopMetal1", 1471.56, 715.5],
  ["TopMetal1", 1547.16, 715.5],
  ["TopMetal1", 1622.76, 715.5],
  ["TopMetal1", 1698.36, 715.5],
  ["TopMetal1", 1773.96, 715.5],
  ["TopMetal1", 1849.56, 715.5],
  ["TopMetal1", 1925.16, 715.5],
  ["TopMetal1", 2000.76, 715.5],
  ["TopMetal1", 2076.36, 715.5],
  ["TopMetal1", 35.16, 865.5],
  ["TopMetal1", 110.76, 865.5],
  ["TopMetal1", 186.36, 865.5],
  ["TopMetal1", 261.96, 865.5],
  ["TopMetal1", 337.56, 865.5],
  ["TopMetal1", 413.16, 865.5],
  ["TopMetal1", 488.76, 865.5],
  ["TopMetal1", 564.36, 865.5],
  ["TopMetal1", 639.96, 865.5],
  ["TopMetal1", 715.56, 865.5],
  ["TopMetal1", 791.16, 865.5],
  ["TopMetal1", 866.76, 865.5],
  ["TopMetal1", 942.36, 865.5],
  ["TopMetal1", 1017.96, 865.5],
  ["TopMetal1", 1093.56, 865.5],
  ["TopMetal1", 1169.16, 865.5],
  ["TopMetal1", 1244.76, 865.5],
  ["TopMetal1", 1320.36, 865.5],
  ["TopMetal1", 1395.96, 865.5],
  ["TopMetal1", 1471.56, 865.5],
  ["TopMetal1", 1547.16, 865.5],
  ["TopMetal1", 1622.76, 865.5],
  ["TopMetal1", 1698.36, 865.5],
  ["TopMetal1", 1773.96, 865.5],
  ["TopMetal1", 1849.56, 865.5],
  ["TopMetal1", 1925.16, 865.5],
  ["TopMetal1", 2000.76, 865.5],
  ["TopMetal1", 2076.36, 865.5],
  ["TopMetal1", 35.16, 1015.5],
  ["TopMetal1", 110.76, 1015.5],
  ["TopMetal1", 186.36, 1015.5],
  ["TopMetal1", 261.96, 1015.5],
  ["TopMetal1", 337.56, 1015.5],
  ["TopMetal1", 413.16, 1015.5],
  ["TopMetal1", 488.76, 1015.5],
  ["TopMetal1", 564.36, 1015.5],
  ["TopMetal1", 639.96, 1015.5],
  ["TopMetal1", 715.56, 1015.5],
  ["TopMetal1", 791.16, 1015.5],
  ["TopMetal1", 866.76, 1015.5],
  ["TopMetal1", 942.36, 1015.5],
  ["TopMetal1", 1017.96, 1015.5],
  ["TopMetal1", 1093.56, 1015.5],
  ["TopMetal1", 1169.16, 1015.5],
  ["TopMetal1", 1244.76, 1015.5],
  ["TopMetal1", 1320.36, 1015.5],
  ["TopMetal1", 1395.96, 1015.5],
  ["TopMetal1", 1471.56, 1015.5],
  ["TopMetal1", 1547.16, 1015.5],
  ["TopMetal1", 1622.76, 1015.5],
  ["TopMetal1", 1698.36, 1015.5],
  ["TopMetal1", 1773.96, 1015.5],
  ["TopMetal1", 1849.56, 1015.5],
  ["TopMetal1", 1925.16, 1015.5],
  ["TopMetal1", 2000.76, 1015.5],
  ["TopMetal1", 2076.36, 1015.5],
  ["TopMetal1", 35.16, 1165.5],
  ["TopMetal1", 110.76, 1165.5],
  ["TopMetal1", 186.36, 1165.5],
  ["TopMetal1", 261.96, 1165.5],
  ["TopMetal1", 337.56, 1165.5],
  ["TopMetal1", 413.16, 1165.5],
  ["TopMetal1", 488.76, 1165.5],
  ["TopMetal1", 564.36, 1165.5],
  ["TopMetal1", 639.96, 1165.5],
  ["TopMetal1", 715.56, 1165.5],
  ["TopMetal1", 791.16, 1165.5],
  ["TopMetal1", 866.76, 1165.5],
  ["TopMetal1", 942.36, 1165.5],
  ["TopMetal1", 1017.96, 1165.5],
  ["TopMetal1", 1093.56, 1165.5],
  ["TopMetal1", 1169.16, 1165.5],
  ["TopMetal1", 1244.76, 1165.5],
  ["TopMetal1", 1320.36, 1165.5],
  ["TopMetal1", 1395.96, 1165.5],
  ["TopMetal1", 1471.56, 1165.5],
  ["TopMetal1", 1547.16, 1165.5],
  ["TopMetal1", 1622.76, 1165.5],
  ["TopMetal1", 1698.36, 1165.5],
  ["TopMetal1", 1773.96, 1165.5],
  ["TopMetal1", 1849.56, 1165.5],
  ["TopMetal1", 1925.16, 1165.5],
  ["TopMetal1", 2000.76, 1165.5],
  ["TopMetal1", 2076.36, 1165.5],
  ["TopMetal1", 35.16, 1315.5],
  ["TopMetal1", 110.76, 1315.5],
  ["TopMetal1", 186.36, 1315.5],
  ["TopMetal1", 261.96, 1315.5],
  ["TopMetal1", 337.56, 1315.5],
  ["TopMetal1", 413.16, 1315.5],
  ["TopMetal1", 488.76, 1315.5],
  ["TopMetal1", 564.36, 1315.5],
  ["TopMetal1", 639.96, 1315.5],
  ["TopMetal1", 715.56, 1315.5],
  ["TopMetal1", 791.16, 1315.5],
  ["TopMetal1", 866.76, 1315.5],
  ["TopMetal1", 942.36, 1315.5],
  ["TopMetal1", 1017.96, 1315.5],
  ["TopMetal1", 1093.56, 1315.5],
  ["TopMetal1", 1169.16, 1315.5],
  ["TopMetal1", 1244.76, 1315.5],
  ["TopMetal1", 1320.36, 1315.5],
  ["TopMetal1", 1395.96, 1315.5],
  ["TopMetal1", 1471.56, 1315.5],
  ["TopMetal1", 1547.16, 1315.5],
  ["TopMetal1", 1622.76, 1315.5],
  ["TopMetal1", 1698.36, 1315.5],
  ["TopMetal1", 1773.96, 1315.5],
  ["TopMetal1", 1849.56, 1315.5],
  ["TopMetal1", 1925.16, 1315.5],
  ["TopMetal1", 2000.76, 1315.5],
  ["TopMetal1", 2076.36, 1315.5],
]

# Crossings between clk_trig and clk_cfg
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_frontend.fwd_req", "u_cfg_regs.response_ack"]
reason = "the register port's request and acknowledge levels, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_frontend.fwd_write", "u_cfg_frontend.fwd_addr", "u_cfg_frontend.fwd_wdata"]
reason = "held stable from before the request is forwarded until its acknowledge is seen low, and taken on the clk_trig side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.response_rdata", "u_cfg_regs.response_error"]
reason = "loaded before the acknowledge rises and held until the request falls, and captured on the clk_cfg side only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_trig_n", "rst_cfg_n"]
reason = "asynchronous resets, released through two-flop reset synchronizers; rst_trig_n is also read as data by a sync_cell in clk_cfg and by the synchronously asserted copy for the SRAM pin flops"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_trig_n", "rst_cfg_n"]
reason = "in test mode the reset synchronizers pass their pins straight through, so that the tester controls every reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[coverage.exclude]]
module = "cfg_frontend"
text = ["default: begin"]
reason = "state leaves reset as WAIT_LOW and every transition writes one of the six named states, so the two unused codes of the 3-bit register never occur"

[[coverage.exclude]]
module = "triplet_array"
text = ["end else if (low[BOUND_W-2]) begin"]
reason = "the lower bound S - T - c_u is at most 1023 because S is a 10-bit register and T and the centroid are never negative, so bit 10 is set only in negative values, which the branch above takes"
