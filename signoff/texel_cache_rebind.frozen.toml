# written by make from the cells that the rebind ECO removed (eco/frozen.py), do not edit
[frozen]
start = "$flow/eco/texel_cache.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on release 1.0's routed layout; the listed start cells are the gates and hold buffers that fed only the old next state of the changed registers, removed once nothing read them"
except = [
  "_051100_",
  "_065961_",
  "_079536_",
  "_080664_",
  "_082966_",
  "_082967_",
  "_082968_",
  "_082969_",
  "_082971_",
  "_082972_",
  "_082973_",
  "_082974_",
  "_082975_",
  "_082976_",
  "_082977_",
  "_082980_",
  "_082981_",
  "_082985_",
  "_082986_",
  "_082988_",
  "_082989_",
  "_082990_",
  "_082991_",
  "_082992_",
  "_082993_",
  "_082994_",
  "_082995_",
  "_082996_",
  "_082997_",
  "_082998_",
  "_082999_",
  "_083000_",
  "_083001_",
  "_083002_",
  "_083003_",
  "_083004_",
  "_083006_",
  "_083007_",
  "_083009_",
  "_083010_",
  "_083011_",
  "_083012_",
  "_083013_",
  "_083014_",
  "_083015_",
  "_083016_",
  "_083017_",
  "_083018_",
  "_083019_",
  "_083020_",
  "_083021_",
  "_083022_",
  "_083023_",
  "_083024_",
  "_083025_",
  "_083026_",
  "_083027_",
  "_083028_",
  "_083029_",
  "_083030_",
  "_083032_",
  "_083033_",
  "_083035_",
  "_083036_",
  "_083037_",
  "_083038_",
  "_083039_",
  "_083040_",
  "_083041_",
  "_083042_",
  "_083043_",
  "_083044_",
  "_083045_",
  "_083046_",
  "_083047_",
  "_083048_",
  "_083049_",
  "_083050_",
  "_083051_",
  "_083052_",
  "_083053_",
  "_083054_",
  "_083055_",
  "_083057_",
  "_083058_",
  "_083060_",
  "_083061_",
  "_083062_",
  "_083063_",
  "_083064_",
  "_083065_",
  "_083066_",
  "_083067_",
  "_083068_",
  "_083069_",
  "_083070_",
  "_083071_",
  "_083072_",
  "_083073_",
  "_083074_",
  "_083075_",
  "_083076_",
  "_083077_",
  "_083078_",
  "_083079_",
  "_083080_",
  "_083081_",
  "_083084_",
  "_083085_",
  "_083087_",
  "_083088_",
  "_083089_",
  "_083090_",
  "_083091_",
  "_083092_",
  "_083093_",
  "_083094_",
  "_083095_",
  "_083096_",
  "_083097_",
  "_083098_",
  "_083099_",
  "_083100_",
  "_083101_",
  "_083102_",
  "_083103_",
  "_083104_",
  "_083105_",
  "_083106_",
  "_083108_",
  "_083109_",
  "_083111_",
  "_083112_",
  "_083113_",
  "_083114_",
  "_083115_",
  "_083116_",
  "_083117_",
  "_083118_",
  "_083119_",
  "_083120_",
  "_083121_",
  "_083122_",
  "_083123_",
  "_083124_",
  "_083125_",
  "_083126_",
  "_083127_",
  "_083128_",
  "_083129_",
  "_083130_",
  "_083131_",
  "_083133_",
  "_083134_",
  "_083135_",
  "_083136_",
  "_083137_",
  "_083138_",
  "_083139_",
  "_083140_",
  "_083141_",
  "_083142_",
  "_083143_",
  "_083144_",
  "_083145_",
  "_083146_",
  "_083147_",
  "_083148_",
  "_083149_",
  "_083150_",
  "_083151_",
  "_083152_",
  "_083153_",
  "_083155_",
  "_083156_",
  "_083157_",
  "_083158_",
  "_083159_",
  "_083160_",
  "_083161_",
  "_083162_",
  "_083163_",
  "_083164_",
  "_083165_",
  "_083166_",
  "_083167_",
  "_083168_",
  "_083169_",
  "_083170_",
  "_083171_",
  "_083172_",
  "_083173_",
  "_083174_",
  "_083175_",
  "_083176_",
  "_083177_",
  "_083178_",
  "_083179_",
  "_083180_",
  "_083181_",
  "_083182_",
  "_083183_",
  "_083184_",
  "_083185_",
  "_083186_",
  "_083187_",
  "_083188_",
  "_083189_",
  "_083190_",
  "_083191_",
  "_083192_",
  "_083193_",
  "_083194_",
  "_083195_",
  "_083196_",
  "_083197_",
  "_083198_",
  "_083199_",
  "_083200_",
  "_083201_",
  "_083202_",
  "_083203_",
  "_083204_",
  "_083205_",
  "_083206_",
  "_083207_",
  "_083208_",
  "_083209_",
  "_083210_",
  "_083211_",
  "_083212_",
  "_083213_",
  "_083214_",
  "_083215_",
  "_083216_",
  "_083217_",
  "_083218_",
  "_083219_",
  "_083220_",
  "_083221_",
  "_083222_",
  "_083223_",
  "_083364_",
  "_083366_",
  "_083368_",
  "_083370_",
  "_083372_",
  "_083374_",
  "_083376_",
  "_083378_",
  "_083380_",
  "_083382_",
  "_083384_",
  "_083386_",
  "_083388_",
  "_083390_",
  "_083392_",
  "_083394_",
  "_083395_",
  "_083397_",
  "_083399_",
  "_083400_",
  "_083401_",
  "_083402_",
  "_083403_",
  "_083405_",
  "_083407_",
  "_083408_",
  "_083409_",
  "_083410_",
  "_083412_",
  "_083414_",
  "_083415_",
  "_083416_",
  "_083418_",
  "_083420_",
  "_083422_",
  "_083423_",
  "_083424_",
  "_083425_",
  "_083427_",
  "_083429_",
  "_083431_",
  "_083432_",
  "_083434_",
  "_083436_",
  "_083438_",
  "_083439_",
  "_083441_",
  "_083443_",
  "_083445_",
  "_083447_",
  "_083449_",
  "_083451_",
  "_083453_",
  "_083455_",
  "_083457_",
  "_083459_",
  "_083461_",
  "_083463_",
  "_083465_",
  "_083467_",
  "_083469_",
  "_083471_",
  "_083473_",
  "_083475_",
  "_083477_",
  "_083479_",
  "_083481_",
  "_083483_",
  "_083485_",
  "_083658_",
  "rebuffer1397",
  "rebuffer1399",
  "rebuffer1400",
  "rebuffer1401",
  "rebuffer1402",
  "rebuffer1403",
  "rebuffer1404",
  "rebuffer2421",
  "rebuffer5567",
  "rebuffer6505",
  "rebuffer6507",
  "rebuffer6508",
  "rebuffer6509",
  "rebuffer9558",
  "rebuffer9559",
]
