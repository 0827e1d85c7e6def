{
  "Sequential": {"internal": 1.2e-02, "switching": 1.5e-03, "leakage": 2.0e-04, "total": 1.37e-02},
  "Combinational": {"internal": 6.0e-03, "switching": 3.3e-03, "leakage": 3.0e-04, "total": 9.6e-03},
  "Clock": {"internal": 1.2e-02, "switching": 5.0e-03, "leakage": 1.0e-04, "total": 1.71e-02},
  "Macro": {"internal": 2.0, "switching": 0.0, "leakage": 4.0e-04, "total": 2.0004},
  "Pad": {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0},
  "Total": {"internal": 2.0, "switching": 0.0, "leakage": 1.0e-03, "total": 2.0408}
}
