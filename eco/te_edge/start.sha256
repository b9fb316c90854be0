b8a663948c15d959e1bd7b6de022e023b14bcf3ace7837bb39838615cd355138  build/layout/6_final.odb
60428a03f180df7f105ac839022c135110f14bfe11b05ec23894a1618de275c8  build/layout/6_final.def
