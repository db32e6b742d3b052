# written by scripts/unread_bits.py pip_array from ALU_SLOTS = 5; do not edit
[[allow]]
what = "unread_input"
names = [
  "instr_data[80]", "instr_data[81]", "instr_data[82]", "instr_data[83]", "instr_data[84]", "instr_data[85]",
  "instr_data[86]", "instr_data[87]", "instr_data[88]", "instr_data[89]", "instr_data[90]", "instr_data[91]",
  "instr_data[92]", "instr_data[93]", "instr_data[94]", "instr_data[95]", "instr_data[191]", "instr_data[192]",
  "instr_data[193]", "instr_data[194]", "instr_data[195]", "instr_data[196]", "instr_data[197]", "instr_data[198]",
  "instr_data[199]", "instr_data[200]", "instr_data[201]", "instr_data[202]", "instr_data[203]", "instr_data[204]",
  "instr_data[205]", "instr_data[206]", "instr_data[207]", "instr_data[208]", "instr_data[209]", "instr_data[210]",
  "instr_data[211]", "instr_data[212]", "instr_data[213]", "instr_data[214]", "instr_data[215]", "instr_data[216]",
  "instr_data[217]", "instr_data[218]", "instr_data[219]", "instr_data[220]", "instr_data[221]", "instr_data[222]",
  "instr_data[223]", "instr_data[224]", "instr_data[225]", "instr_data[226]", "instr_data[227]", "instr_data[228]",
  "instr_data[229]", "instr_data[230]", "instr_data[231]", "instr_data[232]", "instr_data[233]", "instr_data[234]",
  "instr_data[235]", "instr_data[236]", "instr_data[237]", "instr_data[238]", "instr_data[239]", "instr_data[240]",
  "instr_data[241]", "instr_data[242]", "instr_data[243]", "instr_data[244]", "instr_data[245]", "instr_data[246]",
  "instr_data[247]", "instr_data[248]", "instr_data[249]", "instr_data[250]", "instr_data[251]", "instr_data[252]",
  "instr_data[253]", "instr_data[254]", "instr_data[255]", "instr_data[336]", "instr_data[337]", "instr_data[338]",
  "instr_data[339]", "instr_data[340]", "instr_data[341]", "instr_data[342]", "instr_data[343]", "instr_data[344]",
  "instr_data[345]", "instr_data[346]", "instr_data[347]", "instr_data[348]", "instr_data[349]", "instr_data[350]",
  "instr_data[351]", "instr_data[447]", "instr_data[448]", "instr_data[449]", "instr_data[450]", "instr_data[451]",
  "instr_data[452]", "instr_data[453]", "instr_data[454]", "instr_data[455]", "instr_data[456]", "instr_data[457]",
  "instr_data[458]", "instr_data[459]", "instr_data[460]", "instr_data[461]", "instr_data[462]", "instr_data[463]",
  "instr_data[464]", "instr_data[465]", "instr_data[466]", "instr_data[467]", "instr_data[468]", "instr_data[469]",
  "instr_data[470]", "instr_data[471]", "instr_data[472]", "instr_data[473]", "instr_data[474]", "instr_data[475]",
  "instr_data[476]", "instr_data[477]", "instr_data[478]", "instr_data[479]", "instr_data[480]", "instr_data[481]",
  "instr_data[482]", "instr_data[483]", "instr_data[484]", "instr_data[485]", "instr_data[486]", "instr_data[487]",
  "instr_data[488]", "instr_data[489]", "instr_data[490]", "instr_data[491]", "instr_data[492]", "instr_data[493]",
  "instr_data[494]", "instr_data[495]", "instr_data[496]", "instr_data[497]", "instr_data[498]", "instr_data[499]",
  "instr_data[500]", "instr_data[501]", "instr_data[502]", "instr_data[503]", "instr_data[504]", "instr_data[505]",
  "instr_data[506]", "instr_data[507]", "instr_data[508]", "instr_data[509]", "instr_data[510]", "instr_data[511]",
  "instr_data[592]", "instr_data[593]", "instr_data[594]", "instr_data[595]", "instr_data[596]", "instr_data[597]",
  "instr_data[598]", "instr_data[599]", "instr_data[600]", "instr_data[601]", "instr_data[602]", "instr_data[603]",
  "instr_data[604]", "instr_data[605]", "instr_data[606]", "instr_data[607]", "instr_data[703]", "instr_data[704]",
  "instr_data[705]", "instr_data[706]", "instr_data[707]", "instr_data[708]", "instr_data[709]", "instr_data[710]",
  "instr_data[711]", "instr_data[712]", "instr_data[713]", "instr_data[714]", "instr_data[715]", "instr_data[716]",
  "instr_data[717]", "instr_data[718]", "instr_data[719]", "instr_data[720]", "instr_data[721]", "instr_data[722]",
  "instr_data[723]", "instr_data[724]", "instr_data[725]", "instr_data[726]", "instr_data[727]", "instr_data[728]",
  "instr_data[729]", "instr_data[730]", "instr_data[731]", "instr_data[732]", "instr_data[733]", "instr_data[734]",
  "instr_data[735]", "instr_data[736]", "instr_data[737]", "instr_data[738]", "instr_data[739]", "instr_data[740]",
  "instr_data[741]", "instr_data[742]", "instr_data[743]", "instr_data[744]", "instr_data[745]", "instr_data[746]",
  "instr_data[747]", "instr_data[748]", "instr_data[749]", "instr_data[750]", "instr_data[751]", "instr_data[752]",
  "instr_data[753]", "instr_data[754]", "instr_data[755]", "instr_data[756]", "instr_data[757]", "instr_data[758]",
  "instr_data[759]", "instr_data[760]", "instr_data[761]", "instr_data[762]", "instr_data[763]", "instr_data[764]",
  "instr_data[765]", "instr_data[766]", "instr_data[767]", "instr_data[848]", "instr_data[849]", "instr_data[850]",
  "instr_data[851]", "instr_data[852]", "instr_data[853]", "instr_data[854]", "instr_data[855]", "instr_data[856]",
  "instr_data[857]", "instr_data[858]", "instr_data[859]", "instr_data[860]", "instr_data[861]", "instr_data[862]",
  "instr_data[863]", "instr_data[959]", "instr_data[960]", "instr_data[961]", "instr_data[962]", "instr_data[963]",
  "instr_data[964]", "instr_data[965]", "instr_data[966]", "instr_data[967]", "instr_data[968]", "instr_data[969]",
  "instr_data[970]", "instr_data[971]", "instr_data[972]", "instr_data[973]", "instr_data[974]", "instr_data[975]",
  "instr_data[976]", "instr_data[977]", "instr_data[978]", "instr_data[979]", "instr_data[980]", "instr_data[981]",
  "instr_data[982]", "instr_data[983]", "instr_data[984]", "instr_data[985]", "instr_data[986]", "instr_data[987]",
  "instr_data[988]", "instr_data[989]", "instr_data[990]", "instr_data[991]", "instr_data[992]", "instr_data[993]",
  "instr_data[994]", "instr_data[995]", "instr_data[996]", "instr_data[997]", "instr_data[998]", "instr_data[999]",
  "instr_data[1000]", "instr_data[1001]", "instr_data[1002]", "instr_data[1003]", "instr_data[1004]", "instr_data[1005]",
  "instr_data[1006]", "instr_data[1007]", "instr_data[1008]", "instr_data[1009]", "instr_data[1010]", "instr_data[1011]",
  "instr_data[1012]", "instr_data[1013]", "instr_data[1014]", "instr_data[1015]", "instr_data[1016]", "instr_data[1017]",
  "instr_data[1018]", "instr_data[1019]", "instr_data[1020]", "instr_data[1021]", "instr_data[1022]", "instr_data[1023]",
  "instr_data[1104]", "instr_data[1105]", "instr_data[1106]", "instr_data[1107]", "instr_data[1108]", "instr_data[1109]",
  "instr_data[1110]", "instr_data[1111]", "instr_data[1112]", "instr_data[1113]", "instr_data[1114]", "instr_data[1115]",
  "instr_data[1116]", "instr_data[1117]", "instr_data[1118]", "instr_data[1119]", "instr_data[1215]", "instr_data[1216]",
  "instr_data[1217]", "instr_data[1218]", "instr_data[1219]", "instr_data[1220]", "instr_data[1221]", "instr_data[1222]",
  "instr_data[1223]", "instr_data[1224]", "instr_data[1225]", "instr_data[1226]", "instr_data[1227]", "instr_data[1228]",
  "instr_data[1229]", "instr_data[1230]", "instr_data[1231]", "instr_data[1232]", "instr_data[1233]", "instr_data[1234]",
  "instr_data[1235]", "instr_data[1236]", "instr_data[1237]", "instr_data[1238]", "instr_data[1239]", "instr_data[1240]",
  "instr_data[1241]", "instr_data[1242]", "instr_data[1243]", "instr_data[1244]", "instr_data[1245]", "instr_data[1246]",
  "instr_data[1247]", "instr_data[1248]", "instr_data[1249]", "instr_data[1250]", "instr_data[1251]", "instr_data[1252]",
  "instr_data[1253]", "instr_data[1254]", "instr_data[1255]", "instr_data[1256]", "instr_data[1257]", "instr_data[1258]",
  "instr_data[1259]", "instr_data[1260]", "instr_data[1261]", "instr_data[1262]", "instr_data[1263]", "instr_data[1264]",
  "instr_data[1265]", "instr_data[1266]", "instr_data[1267]", "instr_data[1268]", "instr_data[1269]", "instr_data[1270]",
  "instr_data[1271]", "instr_data[1272]", "instr_data[1273]", "instr_data[1274]", "instr_data[1275]", "instr_data[1276]",
  "instr_data[1277]", "instr_data[1278]", "instr_data[1279]", "instr_data[1360]", "instr_data[1361]", "instr_data[1362]",
  "instr_data[1363]", "instr_data[1364]", "instr_data[1365]", "instr_data[1366]", "instr_data[1367]", "instr_data[1368]",
  "instr_data[1369]", "instr_data[1370]", "instr_data[1371]", "instr_data[1372]", "instr_data[1373]", "instr_data[1374]",
  "instr_data[1375]", "instr_data[1471]", "instr_data[1472]", "instr_data[1473]", "instr_data[1474]", "instr_data[1475]",
  "instr_data[1476]", "instr_data[1477]", "instr_data[1478]", "instr_data[1479]", "instr_data[1480]", "instr_data[1481]",
  "instr_data[1482]", "instr_data[1483]", "instr_data[1484]", "instr_data[1485]", "instr_data[1486]", "instr_data[1487]",
  "instr_data[1488]", "instr_data[1489]", "instr_data[1490]", "instr_data[1491]", "instr_data[1492]", "instr_data[1493]",
  "instr_data[1494]", "instr_data[1495]", "instr_data[1496]", "instr_data[1497]", "instr_data[1498]", "instr_data[1499]",
  "instr_data[1500]", "instr_data[1501]", "instr_data[1502]", "instr_data[1503]", "instr_data[1504]", "instr_data[1505]",
  "instr_data[1506]", "instr_data[1507]", "instr_data[1508]", "instr_data[1509]", "instr_data[1510]", "instr_data[1511]",
  "instr_data[1512]", "instr_data[1513]", "instr_data[1514]", "instr_data[1515]", "instr_data[1516]", "instr_data[1517]",
  "instr_data[1518]", "instr_data[1519]", "instr_data[1520]", "instr_data[1521]", "instr_data[1522]", "instr_data[1523]",
  "instr_data[1524]", "instr_data[1525]", "instr_data[1526]", "instr_data[1527]", "instr_data[1528]", "instr_data[1529]",
  "instr_data[1530]", "instr_data[1531]", "instr_data[1532]", "instr_data[1533]", "instr_data[1534]", "instr_data[1535]",
  "instr_data[1616]", "instr_data[1617]", "instr_data[1618]", "instr_data[1619]", "instr_data[1620]", "instr_data[1621]",
  "instr_data[1622]", "instr_data[1623]", "instr_data[1624]", "instr_data[1625]", "instr_data[1626]", "instr_data[1627]",
  "instr_data[1628]", "instr_data[1629]", "instr_data[1630]", "instr_data[1631]", "instr_data[1727]", "instr_data[1728]",
  "instr_data[1729]", "instr_data[1730]", "instr_data[1731]", "instr_data[1732]", "instr_data[1733]", "instr_data[1734]",
  "instr_data[1735]", "instr_data[1736]", "instr_data[1737]", "instr_data[1738]", "instr_data[1739]", "instr_data[1740]",
  "instr_data[1741]", "instr_data[1742]", "instr_data[1743]", "instr_data[1744]", "instr_data[1745]", "instr_data[1746]",
  "instr_data[1747]", "instr_data[1748]", "instr_data[1749]", "instr_data[1750]", "instr_data[1751]", "instr_data[1752]",
  "instr_data[1753]", "instr_data[1754]", "instr_data[1755]", "instr_data[1756]", "instr_data[1757]", "instr_data[1758]",
  "instr_data[1759]", "instr_data[1760]", "instr_data[1761]", "instr_data[1762]", "instr_data[1763]", "instr_data[1764]",
  "instr_data[1765]", "instr_data[1766]", "instr_data[1767]", "instr_data[1768]", "instr_data[1769]", "instr_data[1770]",
  "instr_data[1771]", "instr_data[1772]", "instr_data[1773]", "instr_data[1774]", "instr_data[1775]", "instr_data[1776]",
  "instr_data[1777]", "instr_data[1778]", "instr_data[1779]", "instr_data[1780]", "instr_data[1781]", "instr_data[1782]",
  "instr_data[1783]", "instr_data[1784]", "instr_data[1785]", "instr_data[1786]", "instr_data[1787]", "instr_data[1788]",
  "instr_data[1789]", "instr_data[1790]", "instr_data[1791]", "instr_data[1872]", "instr_data[1873]", "instr_data[1874]",
  "instr_data[1875]", "instr_data[1876]", "instr_data[1877]", "instr_data[1878]", "instr_data[1879]", "instr_data[1880]",
  "instr_data[1881]", "instr_data[1882]", "instr_data[1883]", "instr_data[1884]", "instr_data[1885]", "instr_data[1886]",
  "instr_data[1887]", "instr_data[1983]", "instr_data[1984]", "instr_data[1985]", "instr_data[1986]", "instr_data[1987]",
  "instr_data[1988]", "instr_data[1989]", "instr_data[1990]", "instr_data[1991]", "instr_data[1992]", "instr_data[1993]",
  "instr_data[1994]", "instr_data[1995]", "instr_data[1996]", "instr_data[1997]", "instr_data[1998]", "instr_data[1999]",
  "instr_data[2000]", "instr_data[2001]", "instr_data[2002]", "instr_data[2003]", "instr_data[2004]", "instr_data[2005]",
  "instr_data[2006]", "instr_data[2007]", "instr_data[2008]", "instr_data[2009]", "instr_data[2010]", "instr_data[2011]",
  "instr_data[2012]", "instr_data[2013]", "instr_data[2014]", "instr_data[2015]", "instr_data[2016]", "instr_data[2017]",
  "instr_data[2018]", "instr_data[2019]", "instr_data[2020]", "instr_data[2021]", "instr_data[2022]", "instr_data[2023]",
  "instr_data[2024]", "instr_data[2025]", "instr_data[2026]", "instr_data[2027]", "instr_data[2028]", "instr_data[2029]",
  "instr_data[2030]", "instr_data[2031]", "instr_data[2032]", "instr_data[2033]", "instr_data[2034]", "instr_data[2035]",
  "instr_data[2036]", "instr_data[2037]", "instr_data[2038]", "instr_data[2039]", "instr_data[2040]", "instr_data[2041]",
  "instr_data[2042]", "instr_data[2043]", "instr_data[2044]", "instr_data[2045]", "instr_data[2046]", "instr_data[2047]",
]
reason = "reserved instruction bits, and the fields of the ALU slots that a tile of 5 slots does not have"
