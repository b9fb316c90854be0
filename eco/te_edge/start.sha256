199518fa6ffd737b31680cecef89555b635445f90e6260c7f07651f83cc31c7e  build/layout/6_final.odb
3ebe0bf5837e0a476e8bceeca0d367569f183ecb0e73b07f9c89e367178e8f48  build/layout/6_final.def
