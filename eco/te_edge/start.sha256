12d2fcc3fa83833821a4adf39e01c31d780cc77ed157e7fed964f498ed7ba977  build/layout/6_final.odb
065e4edab5f817e970740b42b0b24aaf05eef1e6d8ead4d6192c83302ffead4e  build/layout/6_final.def
a2fd2f9a50f9cf78699c07f54d1f1607104bccfe33550cb30f5904a2bf9a9449  build/synth/cocoara_dsi.v
